Run 20: the release 1.1 layout
==============================

The RTL is that of release 1.0. The layout of both levels was rebuilt with these changes, and
both levels were signed off on it with ``--record``. The layout and the sign-off runs used the
sources of commit e08dc45; the documents of this run came after it.

- The partition's core keeps a 2.4 um margin on the west side, and the SRAMs move in with it.
- The two TopMetal2 straps over the top's south strip run from die edge to die edge, with pin
  shapes at both ends.
- The 45 registers on the link's port paths stand in a region by the east edge.
- A new stage puts spare cells on a grid over each level's core.
- Extraction gives the vias the kit's resistance.
- The hand-off writes plain constraints for each mode and corner and times them alone.

Sign-off's verdicts::

    SIGNOFF PASS pdc_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Outline and supply pins
-----------------------

Release 1.0 placed the cells of the partition's first core column at x = 0, and their wells
reached 0.24 um past the die. The hand-off check passed that, because it only asked that the
GDS cover the die. It now holds the GDS extent inside the die and the die equal to the LEF's
``SIZE``, and every supply shape of the LEF to a die edge. On the release 1.0 layout::

    FAIL pdc_quad.gds: top cell pdc_quad, extent (-0.24, 0) to (1183.14, 1183.14) um, beyond the die of 1183.14 by 1183.14 um (LEF SIZE 1183.14 by 1183.14)
    FAIL pdc_top VDD pins: 61 shapes on TopMetal2, 1 reach no die edge, 0 not drawn in the GDS; short TopMetal2 (4.32, 12.9) to (4836.48, 15.1)
    FAIL pdc_top VSS pins: 64 shapes on TopMetal2, 1 reach no die edge, 0 not drawn in the GDS; short TopMetal2 (4.32, 20.9) to (4836.48, 23.1)

and on this run's layout::

    PASS pdc_quad.gds: top cell pdc_quad, extent (0, 0) to (1183.14, 1183.14) um, inside the die of 1183.14 by 1183.14 um (LEF SIZE 1183.14 by 1183.14)
    PASS pdc_top VDD pins: 63 shapes on TopMetal2, 0 reach no die edge, 0 not drawn in the GDS
    PASS pdc_top VSS pins: 66 shapes on TopMetal2, 0 reach no die edge, 0 not drawn in the GDS

The two short straps come from the power-grid stage, which adds them for the south strip's rails
(``PDN-0263``, "straps added or lengthened for rails whose straps blocks cut short: 4") and ends
them at the core. The stage now draws them again from x = 0 to x = 4840.64 um. The die stays
1183.14 um square (1.3998 mm2) and the starting utilization 51.9%, so the outline goal and the
top's outline are unchanged.

Link port
---------

In release 1.0 the link port's registers stood at x = 3,417 to 3,954 um, 900 to 1,400 um from
the link pins. A first region that held all 200 cells named ``u_link_port`` (186 um wide at
the east end of the band) overflowed the global route where the band meets the north edge of
``u_quad3``::

    [WARNING GRT-1285] 131 nets must cross the edge of the area from (3636.0, 36.0) to (4840.6, 1202.4) um, ...
    [ERROR GRT-0116] Global routing finished with congestion.

The region now holds only the 45 registers on the link's port paths (output, ``link_ready``,
``link_valid``, credit and lane registers), 42 um wide, and the egress queue stays free. The
registers now lie at most 46.4 um from the east edge, and the floorplan check holds them within
100 um. The link port, timed by ``flow/link_port_paths.tcl`` in the router with both layouts
extracted alike (the kit's via resistance, slow corner scaled by 1.12):

==================================== ================ ================
Worst slack (ns), slow corner        Release 1.0      Run 20
==================================== ================ ================
``link_ready`` into the data regs    +0.673           +0.779
other link inputs                    +1.009           +1.252
link outputs                         +1.564           +1.868
frame builder into the egress queue  +1.725           +2.273
hold, link inputs (fast corner)      +0.293           +0.202
hold, link outputs (fast corner)     +0.203           +0.159
==================================== ================ ================

The five worst paths into and out of ``u_link_port`` at the slow corner, before::

    into u_link_port
    0.673    9      link_ready                                     u_link_port.link_data[11]$_DFFE_PP0P_/D
    0.677    9      link_ready                                     u_link_port.link_data[31]$_DFFE_PP0P_/D
    0.685    9      link_ready                                     u_link_port.link_data[6]$_DFFE_PP0P_/D
    0.703    9      link_ready                                     u_link_port.link_data[0]$_DFFE_PP0P_/D
    0.708    7      link_ready                                     u_link_port.link_data[7]$_DFFE_PP0P_/D
    out of u_link_port
    1.564    3      u_link_port.link_data[14]$_DFFE_PP0P_/Q        link_data[14]
    1.574    2      u_link_port.link_data[27]$_DFFE_PP0P_/Q        link_data[27]
    1.579    3      u_link_port.link_data[24]$_DFFE_PP0P_/Q        link_data[24]
    1.585    2      u_link_port.link_data[29]$_DFFE_PP0P_/Q        link_data[29]
    1.594    2      u_link_port.link_data[8]$_DFFE_PP0P_/Q         link_data[8]

and after::

    into u_link_port
    0.779    8      link_ready                                     u_link_port.link_data[21]$_DFFE_PP0P_/D
    0.779    9      link_ready                                     u_link_port.link_data[3]$_DFFE_PP0P_/D
    0.782    8      link_ready                                     u_link_port.link_data[23]$_DFFE_PP0P_/D
    0.788    9      link_ready                                     u_link_port.link_data[2]$_DFFE_PP0P_/D
    0.789    8      link_ready                                     u_link_port.link_data[7]$_DFFE_PP0P_/D
    out of u_link_port
    1.785    28     u_link_port.egress_room$_DFF_PP1_/Q            u_vc_arbiter.credit_count[2]$_DFFE_PP0P_/D
    1.795    28     u_link_port.egress_room$_DFF_PP1_/Q            u_vc_arbiter.credit_count[1]$_DFFE_PP0P_/D
    1.822    28     u_link_port.egress_room$_DFF_PP1_/Q            u_vc_arbiter.credit_count[9]$_DFFE_PP0P_/D
    1.832    28     u_link_port.egress_room$_DFF_PP1_/Q            u_vc_arbiter.credit_count[10]$_DFFE_PP0P_/D
    1.868    3      u_link_port.link_valid$_DFFE_PP0P_/Q           link_valid

The outputs gained 0.3 ns, and the worst path out of the port is now the queue's room flag into
the VC arbiter, with a full period. ``link_ready`` gained only 0.1 ns: its path is mostly logic,
because synthesis merged the output register's hold multiplexer with the queue's read
multiplexer, and it still passes seven to nine cells. Sign-off reads it at +0.790 ns (+0.695 ns
in release 1.0), still the top's worst setup path. The hold margins at the fast corner are
smaller with the shorter wires and still above the 0.1 ns that repair keeps. Sign-off's
``clocks`` check of the registers at the ports passed (its ``port_skew_ns`` figure is 0.145 ns).

Spare cells
-----------

============================ ============ ============
Spares                       ``pdc_quad`` ``pdc_top``
============================ ============ ============
Grid (um)                    180 x 180    360 x 120
Points                       28           19
Gates                        224          152
Scan flops                   14           10
Tie cells                    70           48
============================ ============ ============

The top's grid was first 420 um wide, which gave 0.84% of its cells, and is now 360 um. The
spares passed every sign-off check at both levels, equivalence and structure included. The scan
shift check, which counted every scan flop, first failed on the spare flops and now leaves them
off the chains (``spare flops left off: 14`` in the partition).

Extraction
----------

One net read both ways: the partition's ``clknet_0__00129_`` (the root of ``core_clk``'s tree)
at the typical corner, and the sum over all nets, from the flow's ``final.spef`` and from
sign-off's extraction of the same layout:

=============================== ============ ============ ============
Figure                          Flow, before Flow, after  Sign-off
=============================== ============ ============ ============
Via resistance (Via1 to Via4)   2 ohms       20 ohms      20 ohms
``clknet_0__00129_`` R (ohms)   --           1,373        1,376
``clknet_0__00129_`` C (pF)     --           0.1488       0.1494
All nets, R (kohms)             --           3,704        3,717
All nets, C (pF)                --           139.2        132.6
=============================== ============ ============ ============

The platform's ``setRC.tcl`` sets every via to a tenth of the technology LEF's resistance, and
the extraction reads the database's values, so the flow extracted with 2 ohm vias where sign-off,
which sets the LEF's values before it extracts, used 20. The flow now does the same. On the
release 1.0 partition, re-extracting with the kit's vias moved the mean ``scan_clk`` arrival
from 3.703 to 3.744 ns (sign-off had 3.746 ns), so the vias were the whole 2% but 2 ps. On this
layout the partition's means agree within 11 ps (``core_clk`` 1.742 against 1.731 ns,
``scan_clk`` 2.168 against 2.171 ns). The router's own extraction engine gives a median 7.8%
more capacitance a net than sign-off's, which is pessimistic for setup and leaves hold within
the 0.1 ns that repair keeps.

Instances
---------

From ``flow/stage_counts.py`` on the stage DEFs of both runs, fillers aside:

==================== ============ ============ ============ ============
Kind, final          Partition    Partition    Top          Top
                     release 1.0  run 20       release 1.0  run 20
==================== ============ ============ ============ ============
synthesized          14,027       13,988       9,672        9,704
placement buffers    2,821        2,681        2,208        2,121
fanout and slew      327          274          357          443
tie cells            517          517          1,029        1,029
port buffers         77           77           221          253
clock tree           1,709        1,805        1,191        1,151
hold                 1,974        1,227        1,789        1,813
scan buffers         42           10           111          55
antenna diodes       52           51           376          379
spare cells          --           308          --           210
macros               2            2            8            8
total                21,548       20,940       16,962       17,166
==================== ============ ============ ============ ============

The block places 100,922 instances against 103,150. The partition lost 747 hold buffers, most
of them in the shift-mode ECO, since the flow's clock arrivals and sign-off's now agree. The
plan (section Size) gives the stages one by one.

Placement buffers were tried once more. With ``-keep_resize_below_overflow 0`` placement
leaves the netlist alone and the repair at the scan stitch buffers instead. The partition then
ended with 21,106 instances and +1.168 ns of setup at the flow's finish, against 20,940 and
+1.317 ns, because the repair gave every constant SRAM pin its own tie cell (1,012 against 517)
and hold repair added more. The flow keeps placement's buffering.

Figures
-------

======================================== ================ ================ ================ ================
Figure (sign-off, worst corner and mode) ``pdc_quad`` 1.0 ``pdc_quad`` 1.1 ``pdc_top`` 1.0  ``pdc_top`` 1.1
======================================== ================ ================ ================ ================
Setup slack (ns)                         +1.193           +1.317           +0.695           +0.790
Hold slack (ns)                          +0.118           +0.135           +0.088 (shift)   +0.104 (shift)
IR drop                                  0.06%            0.05%            0.07%            0.11%
Power in the workload (mW)               12.0             12.3             58.9             60.4
DRC markers                              0                0                0                0
Mutants caught, all / control            93% / 100%       93% / 100%       93% / 90%        93% / 90%
Cell area (um2)                          495,155          491,490          351,373          348,907
Die area (mm2)                           1.400            1.400            7.703            7.703
======================================== ================ ================ ================ ================

The project's own checks of the top, flat, on both sets of parasitics (release 1.0 from run 17):

=============================== ============== ============== ============== ==============
Flat, ``pdc_top``               1.0, flow      1.0, sign-off  1.1, flow      1.1, sign-off
=============================== ============== ============== ============== ==============
func, slow: setup / hold        +0.581 / 0.361 +0.591 / 0.351 +0.924 / 0.367 +0.947 / 0.356
func, fast: setup / hold        +1.997 / 0.132 +2.028 / 0.111 +2.029 / 0.136 +2.038 / 0.135
shift, slow: hold               +0.169         +0.174         +0.117         +0.103
shift, fast: hold               +0.100         +0.066         +0.075         +0.088
core_clk, worst tree skew       0.355          0.356          0.418          0.414
core_clk tree means apart       0.143          0.182          0.222          0.228
core_clk insertion, latest      2.533          2.631          2.748          2.743
scan_clk over all registers     0.438          0.426          0.514          0.519
=============================== ============== ============== ============== ==============

The two extractions now agree within 23 ps on every figure, where release 1.0's differed by up
to 98 ps (the latest ``core_clk`` arrival). The shift-mode hold at the fast corner is the
thinnest margin, on the link inputs against the mean ``scan_clk`` arrival, and the flow's
extraction now reads it lower than sign-off's. The skew of each partition's ``core_clk`` tree
grew from 0.325 to 0.418 ns on the flow's parasitics, still 0.18 ns inside the 0.6 ns limit.

Scan shift passed through all 4 partition chains and 20 top chains, and the four-state reset,
reset tree and partition port checks passed. The partition's timing views agree with flat
timing within 5 ps on every register path (``make model-accuracy``; 8 ps in run 17).
