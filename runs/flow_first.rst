First full flow run
===================

The first run of the whole flow (``make gds``) started from the placement
of the RTL of 565d0da, the last RTL before the freeze, on the power grid
of 5819ffb.
It passed scan stitching and the clock tree and stopped in global routing,
which did not converge.
Its databases were kept outside the repository; the figures below come
from its reports.

Placement met setup at SS with the repair margin, like the second
placement:

.. code-block:: text

   setup_wns_ps 20.3
   setup_tns_ps 0.0
   hold_wns_ps 10.0
   cells 125976
   cell_area_um2 17577.2
   vt_R_pct 59.9
   vt_L_pct 38.3
   vt_SL_pct 1.8

Stitching formed seven ``clk`` chains of 1,682 or 1,683 flops and one
``hclk`` chain of 487, with 24.9 mm of links, and moved one chain end off a
synchronizer's first stage.

The clock tree split 36 clock gates into 332 and was repaired in its own
session (7,090 hold buffers, 2,525 hold endpoints, most of them scan
links).
The clock report at SS on estimated parasitics:

.. code-block:: text

   clk_latest_ps 551.1
   clk_earliest_ps 346.4
   clk_skew_ps 204.7
   clk_latest_1 gen_bank[3].u_bank_ram/u_macro/wclk 551.1
   hclk_latest_ps 246.9
   hclk_skew_ps 38.9

.. code-block:: text

   setup_wns_ps -60.8
   setup_tns_ps -60.8
   hold_wns_ps 10.0
   cells 136127
   cell_area_um2 18869.1
   vt_R_pct 60.7  vt_L_pct 36.7  vt_SL_pct 2.7

The one setup miss runs from a walker flop behind an unsplit gate, clocked
at 349 ps, through eight hold buffers that the hold repair placed on it,
into ``u_out_stage/rd_req[0]``, clocked through five delay buffers at
330 ps later.
The report also showed 3.2 ns of slew at the split gates' SE pins: the
test-enable net of the new gates was left unbuffered, because the mission
SDC holds ``scan_en`` constant and ``repair_design`` skips constant nets
(fixed in 3a3bc1e).

Global routing
--------------

The first pass of global routing left 26,402 tracks of overflow, all of
it horizontal:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              951568        470832           49.48%             4 /  0 / 3013
   M3             1306889        448895           34.35%             0 /  0 /  0
   M4             1004607        404669           40.28%             6 /  0 / 15322
   M5             1005376        104240           10.37%             0 /  2 /  2
   M6              682892        142409           20.85%             6 /  0 / 8062
   M7              623904          3672            0.59%             0 /  1 /  3

Summed into 20 um squares, the overflow lies only over the two pairs of
bank columns (x from 80 to 180 um, y from 40 to 120 um), and none in the
21.6 um gap between the pairs:

.. code-block:: text

    y\x   80    100   120   140   160
    100  2635  1316     0  1506    98
     80   659  1721     1  4948  1337
     60  1604  2527     0  2594  1490
     40  1262  2314     0  1979  1316

Over a bank, M1 to M4 are the macro's obstructions, so M6 is the only
horizontal layer left to signals, and the bank grid's M6 straps at 1.08 um
pitch (two 0.288 um straps in every 1.08 um) took most of it.
The register channel between the banks of a pair can only be left
sideways across a bank.
The extra iterations of the router reached 10 of 100 after 55 minutes, and
the run was stopped.

The bank grid now keeps its M6 straps at the 5.4 um core pitch
(411ede8), while its M5 straps stay at 1.08 um.
The effect on the static drop over the banks is left to sign-off's ir
check on the next routed run.

Not run: detailed routing, extraction, the ECO and final stages, GDS and
sign-off on this run.

Global routing on the thinned grid
----------------------------------

The first run's clock-tree database was taken on outside the flow: its
power grid was ripped up and built again with ``pdn.tcl`` of 411ede8
(bank M6 straps at 5.4 um), and the global-route stage ran on it.
This is a trial of the grid and router settings, not a run from a clean
build; its RTL is still that of 565d0da.

First passes of global routing, without the extra iterations:

.. table:: Overflow of the first pass, in tracks

   ==============================  ======  ======  ======  ======
   grid, M6 adjustment             M2      M4      M6      total
   ==============================  ======  ======  ======  ======
   M6 straps 1.08 um, 0.25 (a)     3,013   15,322  8,062   26,402
   M6 straps 5.4 um, 0.25 (a)      1,033   8,866   1,626   11,528
   M6 straps 5.4 um, 0.25          830     6,548   1,392   8,773
   M6 straps 5.4 um, 0.0           59      665     469     1,196
   ==============================  ======  ======  ======  ======

(a) with pin access ahead of the router, as in the stage.

The overflow stayed over the bank bodies (x near 90, 110, 140 and 160 um),
none in the register channels.
With M6 at its full capacity (035b3dd) the stage's global routing reached
no overflow after six extra iterations, on every layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              951568        470734           49.47%             0 /  0 /  0
   M4             1004607        337895           33.63%             0 /  0 /  0
   M6             1034945        213706           20.65%             0 /  0 /  0
   Total          5927289       1597909           26.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1141253 um

After repair on global-route parasitics (setup on the worst fifth of the
failing endpoints):

.. code-block:: text

   setup_wns_ps -17.9
   setup_tns_ps -17.9
   hold_wns_ps 9.3
   hold_wns_slow_ps 12.6
   cells 136531
   cell_area_um2 18905.8
   vt_R_pct 60.6  vt_L_pct 36.4  vt_SL_pct 2.9

The one setup miss is the walker path of the clock tree stage, now with
nine hold buffers; the report also lists slews up to 6 ps over the 320 ps
limit at the D pins of shift registers in ``u_cfg_regs``.
The stage then stopped at fill with DPL-0050 (no LVT fill offered), and its
database was lost; fill now comes in every flavour (ebbf637) and the stage
saves its database before fill.

Placement of the frozen RTL
---------------------------

A clean run of the flow from the frozen RTL (77220f0) and the thinned
bank grid (411ede8) placed and stitched the slice and was stopped in the
clock tree stage, to leave the machine to the detailed routing trial:

.. code-block:: text

   setup_wns_ps 19.9
   setup_tns_ps 0.0
   hold_wns_ps 10.0
   cells 125557
   cell_area_um2 17551.5
   vt_R_pct 60.0  vt_L_pct 38.8  vt_SL_pct 1.2

Its placement took 108 minutes, most of it in timing-driven global
placement, and stitching formed chains of the same lengths with no chain
end moved (25.2 mm of links).

Detailed routing, stopped
-------------------------

Detailed routing of the thinned-grid trial started from its ``grt.odb``
on 14 threads.
Pin access took about 8 minutes and track assignment 1 minute; the first
optimization iteration reported no violations at 10% and 20%, after 3.8
and 6.9 minutes, with the router's memory at 16.9 and 28.1 GB.
It was stopped there, since the iteration would not have ended within
this session and its memory was growing towards the machine's 47 GB while
the continuous-integration check ran beside it.
The next run should route on fewer threads, or alone.

Own checks on the trial
-----------------------

``flow/vt_mix.tcl`` on the trial's ``grt.odb`` (fill included):

.. code-block:: text

   all_cells 315916
   all_slvt_pct 2.76
   all_rvt_pct 61.15
   logic_cells 141848
   logic_slvt_pct 2.82
   logic_rvt_pct 62.11

``flow/clock_report.tcl`` on ``grt_repaired.odb``, one corner a session,
with parasitics estimated from placement:

.. table:: Clock tree of the thinned-grid trial

   ======  ============  ============  ==========  =============  ==========
   corner  clk latest    clk earliest  clk skew    hclk latest    hclk skew
   ======  ============  ============  ==========  =============  ==========
   SS      555.5 ps      348.0 ps      207.5 ps    248.4 ps       38.2 ps
   TT      425.9 ps      267.4 ps      158.6 ps    190.0 ps       32.2 ps
   FF      357.5 ps      222.0 ps      135.5 ps    158.9 ps       29.8 ps
   ======  ============  ============  ==========  =============  ==========

The Vt mix meets both limits.
``clk`` misses the 350 ps insertion limit at every corner and the 80 ps
skew limit everywhere; ``hclk`` meets both.

The scan shift simulation (``tests/scan_shift/run.sh``) on the netlist of
the frozen RTL's stitched database, before the clock tree, passed every
chain in about 20 minutes:

.. code-block:: text

   chain 0 clock clk length 1682 cycles 1682 inversion even checked 3398 mismatches 0 unknown 0 PASS
   chain 2 clock clk length 1683 cycles 1683 inversion odd checked 3400 mismatches 0 unknown 0 PASS
   chain 7 clock hclk length 487 cycles 487 inversion odd checked 1008 mismatches 0 unknown 0 PASS
   SCAN-SHIFT PASS
