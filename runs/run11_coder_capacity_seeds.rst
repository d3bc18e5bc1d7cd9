Run 11: coder capacity over bench seeds
=======================================

The workload run now fails when the coder drains fewer than 950 samples per 1000 cycles per
lane in its backlogged window. Sign-off runs it with seed 1 only. We ran the same bench build
(commit b6366e0) with twelve seeds::

    seed 1, 3 to 10, 12   FIGURE coded_samples_per_kcycle 2876
    seed 2                FIGURE coded_samples_per_kcycle 2731
                          CHECK FAIL coder drained 2731 samples per 1000 cycles, 3 lanes need 2850
    seed 11               FIGURE coded_samples_per_kcycle 2755

Ten seeds give 959 samples a lane. Seeds 2 and 11 give 910 and 918, under the target of
950. A least-squares fit over the bench's polls gives the same rates, so the shortfall is not
a matter of measurement. In those backlog states lane 2 is busy for 450 of 700 cycles while
lanes 0 and 1 wait for ring words. We have not traced it further. The likely cause is that the
arbiter chooses channels by fill alone. When the chosen channels lie in one ring, the lanes that
share that ring's read port get a word every second or third cycle, where a lane needs one every
second cycle.

The design is unchanged by this run. The miss stands in ``signoff/pending`` as
``coder_capacity``. The likely fix is a choice that also weighs which ring port is free. It
changes the channel arbiter, so the RTL is not frozen yet.
