Clean build to GDS with one routing pass
========================================

Run ``flow-full`` built the frozen RTL from a clean checkout at d81e7fa
on a new machine, with ``make grt`` and then ``make gds
FLOW_ROUTE_ITERATIONS=0`` on twelve threads, so that detailed routing
stopped after its first pass and the rest of the flow and the whole
sign-off could run in the same session.
It is the first run of this design with a routed database, a final
database and a GDS that carries routing.

.. table:: flow-full by stage (SS setup, FF hold)

   ===============  =========  ==========  =========  ==========  =======  ==========  ========
   stage            WNS (ps)   TNS (ps)    hold (ps)  hold TNS    cells    area (um2)  time
   ===============  =========  ==========  =========  ==========  =======  ==========  ========
   synthesis        --         --          --         --          127,230  --          7 min
   placement        +19.9      0           +10.0      0           125,557  17,551.5    69 min
   clock tree       +20.3      0           +10.0      0           131,153  18,517.7    13 min
   global route     +5.9       0           +8.3       0           131,725  18,571.7    31 min
   detailed route   -18.1      -214.6      -8.3       -141.3      131,725  18,571.7    40 min
   ===============  =========  ==========  =========  ==========  =======  ==========  ========

Placement and the clock tree repeat ``flow-clean``'s figures exactly.
Global routing ended 7.2 ps of setup short of ``flow-clean``'s, which ran
at 5a316c8 on another machine; the cause has not been looked for.
The detailed-route figures are the flow's own timing on OpenRCX
parasitics of the first pass, with its violations still in place.

Detailed routing
----------------

Pin access took 5.4 minutes and the first pass 31.6 minutes (5 h 52 min
of CPU), at a peak of 43.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31875.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   CutSpcTbl            0      0      0      0      0    351      0
   EOL                  0      0   1600      0    188      0    167
   Metal Spacing      105      0    668      0   1471      0    715
   Recheck             46      0   5467      0   3282      0    874
   Short                0      1   1900     47    411     18    528
   eolKeepOut           0      0  10281      0    680      0    769

The columns above M4 are left out here; they hold 2,306 more.
The count and its spread match ``flow-clean``'s first pass (30,815), with
19,916 on M2.
The wires came to 924,820 um with 1,357,980 vias.
No later pass ran, so none of the violations was repaired, and the
layout is not clean.

Timing after the first pass
---------------------------

The worst setup path is the known broadcast of ``butterfly_inverse``
into the butterfly's adders, now 18.1 ps short.
The RTL registers ``rd_inverse`` four times (``mult_from_stream``,
``butterfly_from_mult``, ``round_from_butterfly`` and
``butterfly_inverse``), one copy for each group of muxes, but synthesis
merges the equal registers, so one flip-flop drives all of them.
One buffer of it (``u_butterfly/place17601``, BUFx2 with a fanout of 12)
takes 129 ps.
The same path starts late on its launch clock: ``clkbuf_leaf_84_clk``
reads 100.9 ps at SS where its neighbours read about 38 ps.
That delay is the wire of ``clknet_3_4_0_clk`` in front of it, which
runs 136.8 um (M4 43 um, M5 93 um) from its driver at x = 178 um to
leaves strung from y = 9 to 69 um at x = 135 to 154 um.
The worst hold path (-8.3 ps at FF) is a scan shift path from
``u_bank_xbar`` whose capture clock comes through the same leaf, 72.2 ps
at FF against about 23 ps for its neighbours.
The ECO stage passed the database on unchanged (``FLOW_ECO_REPAIR`` is
off), so these misses stand in the final database.

Clock and threshold voltage on the final database
-------------------------------------------------

``make clock-report`` extracted the final database with OpenRCX at each
corner and ``make vt-mix`` counted its cells:

.. table:: flow-full own checks

   ==============================  ==================  ============
   figure                          result              target
   ==============================  ==================  ============
   clk latest / skew at SS         394.3 / 72.6 ps     350 / 80 ps
   clk latest / skew at TT         298.7 / 61.9 ps     350 / 80 ps
   hclk latest / skew at SS        221.1 / 34.5 ps     350 / 80 ps
   hclk latest / skew at TT        161.0 / 24.2 ps     350 / 80 ps
   SLVT share of all cells         2.44%               35% at most
   RVT share of all cells          60.62%              30% at least
   ==============================  ==================  ============

Extracted wires put ``clk`` at SS 20 ps earlier than the M5 estimate
(414.3 ps), but still 44.3 ps over the cap.

Whole sign-off run
------------------

``signoff run signoff/cdeq_slice.toml -j 13 --record`` ran whole on the
build in both modes (run ``whole-full``, configuration of d81e7fa, 42
minutes) and ended in SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL cdeq_slice (not signed off): 14 passed; failed: power,
   drc, corners, parasitics, constrained, exceptions, record; open: rtl,
   routing, ir, lvs, slack, clocks, electrical, sdc; not applicable:
   frozen, antenna, rebuilt, levels, faults

Power, corners, parasitics, constrained, exceptions and record failed
only because their pending rows, written for the global-routed database,
had nothing left to cover, and the new ``drc`` miss had no row.

.. table:: whole-full by check

   ============================================  ==============================================
   checks                                        result
   ============================================  ==============================================
   lock, size, design, structure, placement      pass
   macros, grid, crossings, equiv, goals         pass
   bench, gatesim, coverage, mutants             pass (mutants 29 of 30, 19 of 20)
   parasitics, corners, constrained, exceptions  pass
   power                                         pass, 122.0 mW at the workload
   routing                                       0 opens, 2,783 shorts, 20,544 rule markers
   lvs                                           1,728 shorts
   drc                                           448 markers in 19 rules (92 of 459 windows)
   slack                                         setup -18.1 ps, hold -8.5 ps; shift setup
                                                 -323.8 ps from ``rst_n``
   clocks                                        clock slew 66.7 ps at TT against 60 ps
   electrical                                    39 slew misses at SS, 12 ports unbuffered
   ir                                            4.25% on VDD, 4.00% on VSS against 3%
   sdc                                           scan ports without a mission-mode budget
   rtl                                           2,888 of 12,070 registers differ
   ============================================  ==============================================

Shorts, rule markers and DRC come from the routing pass that no later
pass repaired.
The shift mode's ``rst_n`` bound was a constraint fault: with
``test_mode`` high, ``rst_n`` passes the synchronizers to every register
that it clears, and the 889 ps bound of the mission mode does not hold
for that net (1,913 endpoints).
A bound of one shift period, tried first (4bcfd7c), broke the
specification's cap of 889 ps on ``set_max_delay`` (``limits/shift``), so
the shift constraints now count the 889 ps from the port's edge instead
of from the mean register arrival (b564159).
The scan ports' zero budgets in the mission mode were refused too
(a budget must be above zero), so they take the input stream's 355 ps
there, in the constraints and in a ``[[timing.port]]`` entry.
``signoff run --only slack,sdc,constrained,exceptions`` on the same
build with b564159's configuration (run ``fix-check2``) then passed
``sdc``, ``constrained`` and ``exceptions``, and read +38.8 ps on the
shift mode's ``rst_n`` paths at SS; the other slack misses stayed as
they were.
The drop misses sit at the data banks; the twelve unbuffered inputs show
that the flow inserts no port buffers; the clock slew miss lies on one
configuration-register leaf.
None of these has been worked on yet.

The own checks on the final database and netlist passed but the clock
cap: the Vt mix (above), the scan shift through all eight chains (1,682
to 1,683 flops on ``clk``, 487 on ``hclk``), and the four-state
simulation (14 of 14 outputs known).

Continuing detailed routing
---------------------------

A scratch run (``drt-cont``, not a flow stage and not committed) read
``flow-full``'s routed database and called ``detailed_route`` again with
the flow's layers, the same seed and ``-droute_end_iter 3`` on twelve
threads, to see whether later passes can start from the saved first pass
in a session of their own.
All 137,526 signal nets still had their guides.
The router started its first pass over the existing wires, stood at 36.3
GB at 20% of it, and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_butterfly/tree_part\[0\].total_rows\[52\]$_DFF_P_/D does not have access point

That pin's net was not touched between the two runs.
A second attempt destroyed that net's wires first (``odb::dbWire_destroy``
on ``u_butterfly/use_next[453]``) and got past the pin.
Its first pass then counted 12,509 violations at 30% and 18,071 at 60%
(43.6 GB, 16 minutes in) and stopped at 70% on three more pins without an
access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_round_sat/out_re\[37\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_post_mult/partial_sum_re\[687\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_out_stage/g_return\[0\].g_entry\[3\].data\[63\]$_DFF_P_/D does not have access point

So a later session can't simply resume the passes from the saved
database: each such pin costs another attempt of about 20 minutes, and
how many there are is not known.
The runs were stopped there for time.
