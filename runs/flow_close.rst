Closure build
=============

Run ``flow-close`` built the slice from a clean build folder with every
fix that the first full build (``flow-full``) and its sign-off
(``whole-full``) called for, in one run: synthesis keeps the registered
copies of the RTL and leaves out the five- and six-input AO cells,
the pins follow the committed pin order, every port has a buffer, every
legalization pads cells by one site, the clock tree is the SLVT tree with
leaf clustering, the power grid has the wider M8 and M9, the fill goes in
after detailed routing, and the ECO stage repairs both modes.
It ran on twelve threads (placement on nine, beside a plain-placement
trial on four).

The power grid changed after placement had started.
Only M8 and M9 differ, which neither placement nor legalization sees, so
the grid was rebuilt on the placed database with the new script (which on
``flow-full``'s database had reproduced the old grid exactly with the old
script), ``pdn.odb`` and ``scan.odb`` were rebuilt, and the run went on
from there; a clean build gives the same placement.

.. table:: Stages of flow-close

   ===============  ===========  ========  ==========  =========  =========  ========  =========
   stage            threads      time      peak (GB)   WNS (ps)   hold (ps)  cells     area (um2)
   ===============  ===========  ========  ==========  =========  =========  ========  =========
   synthesis        1            7 min     --          --         --         130,294   16,813
   floorplan, grid  12           6 min     --          --         --         --        --
   placement        9            64 min    1.9         +21.5      +10.0      128,504   17,761.3
   stitching        12           1 min     1.9         --         --         --        --
   clock tree       12           6 min     2.5         +15.8      +10.0      132,709   18,558.5
   global route     12           10 min    4.3         +10.1      +10.0      133,034   18,585.9
   detailed route   12           105 min   45.9        +5.4       +3.6       133,034   18,585.9
   ECO, repair on   12           51 min    48.9        failed     --         --        --
   ECO, passed on   12           5 min     --          +5.4       +3.6       133,034   18,585.9
   final, GDS       12           1 min     1.1         --         --         --        --
   ===============  ===========  ========  ==========  =========  =========  ========  =========

Slacks are the flow's own, setup at SS and hold at FF with estimated
(placement, clock tree), global-route or OpenRCX (routed) parasitics, and
cell counts exclude the fill.
Peak memory is the largest resident size that ``/usr/bin/time`` saw for
the stage's make.
Global routing ended with no overflow (M2 55.8%, M3 40.5%, M4 36.2%,
M5 14.2%, M6 25.7%, M7 2.0% of capacity).

Detailed routing
----------------

The router's first pass left 26,634 violations, against 31,875 in
``flow-full``, in 30 minutes after 16 minutes of pin access and guide
processing, at a peak of 41.5 GB without the fill:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    292      0    236      0    208      0     26      0
   EOL                  0      0    949      0    179      0    139      0     29      0      6      0      1
   Metal Spacing      138      0    542      0   1560      0    612      0    149      0     73      0      6
   Recheck             39      0   5945      0   3429      0    840      0    274      0    127      0     10
   Short                0      1   1674     33    365     22    439     45    152     43    459      7      7
   eolKeepOut           0      0   6133      0    631      0    604      0    135      0     71      0      3

The M2 end-of-line keep-out markers fell from 10,281 to 6,133 with the AO
cells gone; recheck markers, which stand for regions that the pass left to
check again, did not fall.

The later passes, which ``flow-full`` never reached, then converged in
one call of the router:

.. table:: Router violations after each pass

   ====  ==========  ========
   pass  violations  time
   ====  ==========  ========
   0     26,634      30 min
   1     2,837       39 min
   2     1,624       21 min
   3     51          9 min
   4-7   4, 2, 2, 0  2 min
   ====  ==========  ========

Detailed routing took 1 h 41 min in all (17 h of CPU) and peaked at
44.8 GB, so the machine's 47 GB carries it with little to spare and
nothing else may run beside it.
It left 917,271 um of wire (M2 185,251, M3 265,094, M4 231,259, M5
77,074, M6 151,071, M7 7,520 um) and 1,340,403 vias.
The 223,358 fill cells then went in, and the flow's report on OpenRCX
parasitics read setup +5.4 ps at SS and hold +3.6 ps at FF, with no
negative slack.

ECO stage
---------

The ECO stage (``FLOW_ECO_REPAIR`` on) read the routed SPEF, found 63 slew
violations within its 15% margin (44 buffers, 16 resizes), no setup
violation within 5 ps, 13 mission-mode and 32 shift-mode hold endpoints
within 5 ps (38 hold buffers), and then put the fill back and routed the
changed nets again.
That detailed route, on the routed database with the fill in, started
from 4,176 violations and came down only to 2,366 after its second pass,
nearly all of them metal spacing on M1 (845) and M2 (1,445), which did not
fall between passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2366.
   Viol/Layer          M1     M2     M3     V3     M4     M5     V5     M6
   Metal Spacing      845   1445      6      0      4      1      0      1
   Short                0     21      4      0      2      1      0      2

Its third pass then stopped on three pins without an access point
(DRT-1231) on nets that the repair had not touched, and the stage failed
before writing its database, after 51 minutes and at a peak of 48.9 GB
(the swap took 2.4 GB):

.. code-block:: text

   [ERROR DRT-1231] Pin u_post_mult/product_lane\[1\].tree_im_lane/_1654_/A does not have access point
   [ERROR DRT-1231] Pin u_butterfly/slot_carry\[178\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_butterfly/slot_sum\[236\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 132 eco route: DRT-1231

The stage's retry reads the pins from the error's message, but the
message holds only the code; the pins stand in the log.
The spacing markers that did not fall point at the fill, which now goes in
after routing and which the router had not seen: the same violations are
then in the routed database, unless the ECO's own changes made them.
Neither cause was settled in this run.
For time, the stage then passed the routed database on unchanged
(``FLOW_ECO_REPAIR=0``), and the final database and GDS are the routed
stage's.
The flow's own report on it reads setup +5.4 ps at SS and hold +3.6 ps
at FF in the mission mode, and hold -1.7 ps at FF in the shift mode with
the test controls released.

Checks on the final database
----------------------------

Two partial sign-off runs judged the final database and GDS:
``close-timing`` (``--only`` slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics; 15 minutes on six cores) and
``close-layout`` (routing, placement, macros, grid, antenna, goals,
structure, size; 16 minutes on four).

.. table:: Partial sign-off of flow-close

   ===========  ==========================================================
   check        result
   ===========  ==========================================================
   slack        every item passes in both modes at SS and FF; only the
                stale pending row fails
   clocks       clock slew 74.26 ps at TT on
                ``u_bank_xbar/g_write[6].mask_low``, 11 of 12,286 pins
                over 60 ps; SS and FF pass
   electrical   55 pins over 0.32 ns at SS (worst 0.3966 ns,
                ``u_round_sat/_4964_/A1``), 26 at TT and FF; port buffers
                and capacitance pass
   routing      0 of 139,529 nets open, 0 shorts, 0 rule markers
   goals        die area 42,833.9 um2 passes; the block period is not
                measured by a partial run
   others       sdc, constrained, exceptions, corners, parasitics,
                placement, macros, grid, structure and size pass;
                antenna is not applicable (no antenna rules in the kit)
   ===========  ==========================================================

A third partial run, ``close-decks`` (drc, lvs, ir, rtl; 37 minutes on
eleven cores), passed DRC, LVS and the static drop (2.59% on VDD, worst
at ``clkbuf_macro_1``, and 2.03% on VSS, against 3%); for LVS the kit
has no deck, so the GDS's metal and vias are traced to the
cells' pins.
Its comparison with the RTL found 22 of 12,197 registers whose next
states differ (``u_twiddle_seq.position[1]`` to ``[4]``,
``u_twiddle_seq.span`` and 17 more), with 30 RTL and 217 netlist
registers without a partner, against 2,888 of 12,070 in ``whole-full``;
the cause of the rest was not looked for.

The own checks on the same database: ``make scan-shift`` passes (8 of 8
chains, no mismatch and no unknown bit), ``make four-state-final`` passes
(14 of 14 outputs known after reset), ``make vt-mix`` passes (SLVT 3.63% and RVT 59.48% of 367,571 cells with
fill, 3.83% and 58.62% of 138,611 logic cells), and ``make clock-report``
fails on the ``clk`` skew:

.. table:: make clock-report on flow-close, OpenRCX parasitics

   ======  ===============  ===============  ===============  ===============
   corner  clk latest (ps)  clk skew (ps)    hclk latest      hclk skew
   ======  ===============  ===============  ===============  ===============
   SS      343.3            107.8            223.3            25.2
   TT      269.9            86.1             170.3            20.9
   FF      230.7            76.1             142.8            19.0
   ======  ===============  ===============  ===============  ===============

The latest pins are the crossbar's read capture registers
(``u_bank_xbar/g_capture[0].captured[*]``, 343.3 ps at SS) and the
earliest the free branch's (``u_main_reset/chain[1]`` at 235.5 ps, the
configuration and output registers at 244.8 ps).
The tree estimated 54.6 ps of skew with clock wires on M5, so routing
spread it by half again; the early free branch was padded against the
estimate only.

What follows
------------

The ECO stage has to reach the slew and the last clock fixes, so it comes
first: its retry must read the pins without an access point from the log,
since the error's message holds only the code, and its detailed route
should run in a session of its own, without the timing data that took it
to 48.9 GB.
Why its reroute met M1 and M2 spacing markers that the routed database
does not have (sign-off's routing check finds none there) was not
settled.
The leaf clock nets need their guides on M4 to M7 to bring the clock slew
under 60 ps, and the early free branch needs its padding judged on routed
parasitics to bring the skew under 80 ps.
