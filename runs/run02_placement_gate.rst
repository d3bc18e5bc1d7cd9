Run 02: placement gate
======================

Commit 483982c. CI runs a gate on the stitched partition, which checks that:

- every endpoint is constrained
- the constraints name nothing that is missing
- the SRAMs lie inside the die on the grid, fixed and apart
- every supply pin is on a supply net, with each grid in one piece

Its first run on the placed partition failed::

    GATE FAIL supply pin scan_out[0]_scan_buffer/VDD is not connected
    GATE FAIL supply pin scan_out[0]_scan_buffer/VSS is not connected

The port buffers of global placement and the scan output buffers had been added after the
power grid's ``global_connect``. Every stage now runs ``global_connect`` before it saves its
database, and the gate passes::

    GATE PASS 2 macros, supplies connected, every endpoint constrained

The gate was also seen to fail on three bad inputs in ``tests/cases``:

=============================== ===========================================================
Input                           Result
=============================== ===========================================================
``unmatched_constraint.sdc``    ``GATE FAIL constraints: [WARNING STA-0366] port
                                'adc_sample2*' not found.``
``missing_clock.sdc``           ``GATE FAIL timing setup: Warning: There are 369 unclocked
                                register/latch pins.``
``overlap_macros.tcl``          ``GATE FAIL macros u_rings.u_ring0.u_macro and
                                u_rings.u_ring1.u_macro overlap`` (also off the grid and not
                                fixed)
=============================== ===========================================================

The floorplan and scan check (``flow/check_floorplan.py``) failed on a DEF with ``u_ring1``
rotated::

    FAIL: u_rings.u_ring1.u_macro must be MX (pins north), is N
