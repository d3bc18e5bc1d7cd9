Run 04: coder capacity measurement
==================================

Coder capacity is measured in a backlogged window. Credits are withheld until the rings are
full, then one VC is released and its coded rate is counted on the link. With three lanes
the first version of this measurement read 5,250 samples per 1000 cycles, more than three lanes
can code, because the link first drains the words that the VC buffer filled with while credits
were withheld.

The testbench now counts only frames that start after the link has idled before a header, when
frame starts follow the coder's output. Sign-off's bench run at the landing commit gives::

    bench_coded_samples_per_kcycle=2876 bench_coder_lanes=3 bench_link_words_per_kcycle=1000

That is 959 samples per 1000 cycles per lane, against the goal of 950, with little margin. A
run that feeds one quadrant from a faster ADC clock (so the VC buffer stays empty) read 2,961
in a local trial. That run is not part of the bench.
