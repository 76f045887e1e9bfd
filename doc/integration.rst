=====================================
Beechwood-CDEQ integration notes
=====================================

The slice ``cdeq_slice`` is placed 512 times in the DSP, 256 per
polarization.
These notes give what the array integrator needs beyond the interface
specification.

Clocks
======

``clk`` is the 1.125 GHz main clock, derived from the 72 GSa/s converter
rate divided by 64.
The top balances the slice array, the distributor and the collector on one
spine.
The slice's own tree is held to the specification's limits on insertion
delay and skew, and the table below gives the arrivals that it has.
``hclk`` is the 400 MHz fabric clock, asynchronous to ``clk``.
In the shift mode both clocks run at 100 MHz from their own ports.

The insertion delays below are from the port to every flip-flop and
macro clock pin of the routed slice, extracted with OpenRCX (``make
clock-report`` on the final database of run ``release-1.6``, release
1.6).
The top balances its spine to them.

.. table:: Clock arrivals at the slice's sinks (ps, release-1.6)

   ======  ======  ========  ======  ======
   clock   corner  earliest  latest  skew
   ======  ======  ========  ======  ======
   clk     SS      264.7     332.0   67.3
   clk     TT      201.7     255.7   54.0
   clk     FF      167.2     215.0   47.7
   hclk    SS      202.6     234.1   31.5
   hclk    TT      152.3     179.1   26.7
   hclk    FF      126.4     150.9   24.5
   ======  ======  ========  ======  ======

The top may stop ``clk`` of an idle slice.
Every state holds through a stopped ``clk``.
The slice raises ``status_clk_req`` (on ``hclk``) while it needs ``clk``
for its crossings, and the top must then run ``clk`` until the request
falls.

Resets and power-on
===================

At power-on both ``rst_n`` and ``hresetn`` must be asserted together for
at least four cycles of each clock, with both clocks running, so that the
configuration is reset.
``rst_n`` may be asserted at any time, asynchronously; the slice
synchronizes both of its edges.
``hresetn`` follows the AHB-Lite rules and is synchronous to ``hclk``.
A reset of one domain alone keeps the configuration and the coefficient
stores, and the interface specification lists what each reset shows at
the ports.

The distributor must treat every block that was in flight when ``rst_n``
fell, including beats that transferred in the up to three ``clk`` cycles
before ``in_ready`` fell, as lost.

Programming a set
=================

1. Wait for STATUS.main_ready, and clear ``set_broken`` if it is set.
2. Write SET_LENGTH, LENGTH[L] and SHIFT[L] of all nine lengths, and the
   N/4 coefficient words of the set's length (five slots each).
3. Write COMMIT.
4. Send the next block with ``in_switch`` set.
5. Wait for STATUS.locked to clear before writing the next set.

The reference model's ``pack_set`` produces this sequence for a given
filter response.

Port timing
===========

The port budgets are those of the specification, taken from the mean clock
arrival at the slice's registers:

.. table:: Port budgets

   ================  ==============  =========  =======
   interface         clock           budget     load
   ================  ==============  =========  =======
   input stream      clk             355 ps     10 fF
   output stream     clk             400 ps     20 fF
   AHB-Lite, status  hclk            1.25 ns    10 fF
   scan (shift)      clk, hclk       2.0 ns     10 fF
   ================  ==============  =========  =======

Every input is assumed driven by a ``BUFx4_ASAP7_75t_R``.

Outline
=======

The outline follows from the synthesis of the frozen RTL at 52%
utilization with the macros counted, and an aspect of 1.6:1.
It is fixed with the RTL freeze.

.. table:: Outline

   =======================  ==========================================
   item                     value
   =======================  ==========================================
   standard cells           16,683.7 um2 (127,230 cells, before scan)
   macros                   5,056.1 um2 (eight banks, two stores)
   core                     258.768 x 162.000 um, 41,920.4 um2
   die                      260.928 x 164.160 um, 42,833.9 um2
   starting utilization     51.9%
   =======================  ==========================================

The core width is rounded up to 0.432 um and its height to two rows
(0.54 um), which puts the starting utilization just under 52%.

Pins
====

The pins stand in the order that ``flow/pin_order.csv`` gives, which the
floorplan reads in every run; ``flow/pin_order.py`` writes it.
Each bus runs in bit order, bit 0 first, from south to north on the west
and east edges and from west to east on the south edge, at a pitch of
0.864 um.
Every pin is a 0.024 x 0.084 um shape at the die edge, on M4 on the west
and east edges and on M5 on the north and south edges, centred on a track.
The position is the centre of the pin along its edge, measured from the
die's south-west corner.
The streams sit below the coefficient stores, centred in the free part of
their edges.

.. table:: Pin order

   =======================  =====  =====  ==========================
   pin                      edge   layer  position (um)
   =======================  =====  =====  ==========================
   ``in_ready``             west   M4     9.324
   ``in_valid``             west   M4     10.188
   ``in_first``             west   M4     11.052
   ``in_switch``            west   M4     11.916
   ``in_len[3:0]``          west   M4     12.780 (bit 0) to 15.372
   ``in_data[63:0]``        west   M4     16.236 (bit 0) to 70.668
   ``out_ready``            east   M4     4.140
   ``out_valid``            east   M4     5.004
   ``out_first``            east   M4     5.868
   ``out_last``             east   M4     6.732
   ``out_data[79:0]``       east   M4     7.596 (bit 0) to 75.852
   ``scan_en``              south  M5     76.476
   ``test_mode``            south  M5     77.340
   ``scan_in[7:0]``         south  M5     78.204 (bit 0) to 84.252
   ``scan_out[7:0]``        south  M5     85.116 (bit 0) to 91.164
   ``hclk``                 south  M5     92.028
   ``hresetn``              south  M5     92.892
   ``hsel``                 south  M5     93.756
   ``htrans[1:0]``          south  M5     94.620 (bit 0) to 95.484
   ``hwrite``               south  M5     96.348
   ``hsize[2:0]``           south  M5     97.212 (bit 0) to 98.940
   ``hburst[2:0]``          south  M5     99.804 (bit 0) to 101.532
   ``hprot[3:0]``           south  M5     102.396 (bit 0) to 104.988
   ``hmastlock``            south  M5     105.852
   ``hready``               south  M5     106.716
   ``haddr[15:0]``          south  M5     107.580 (bit 0) to 120.540
   ``hwdata[31:0]``         south  M5     121.404 (bit 0) to 148.188
   ``hreadyout``            south  M5     149.052
   ``hresp``                south  M5     149.916
   ``hrdata[31:0]``         south  M5     150.780 (bit 0) to 177.564
   ``status_clk_req``       south  M5     178.428
   ``status_active_set``    south  M5     179.292
   ``status_shadow_ready``  south  M5     180.156
   ``status_switch_wait``   south  M5     181.020
   ``status_error[2:0]``    south  M5     181.884 (bit 0) to 183.612
   ``status_set_broken``    south  M5     184.476
   ``clk``                  north  M5     130.044
   ``rst_n``                north  M5     130.908
   =======================  =====  =====  ==========================

Scan
====

Scan uses mux-D flops in eight chains, stitched by location after
placement, so the order of the flops within a chain can change from run
to run.
``scan_en`` selects shift and ``test_mode`` opens every clock gate and
takes ``rst_n`` past the reset synchronizers.
In the shift mode both clocks run at 100 MHz from their own ports, and a
chain's input is sampled and its output launched on the rising edge of
its clock.
The flops' scan output is the inverting ``QN`` of ``SDFHx*``, so a chain
inverts at every flop; ``make scan-shift`` shifts a pattern through every
chain of the final netlist and checks it at the outputs.

.. table:: Scan chains (stitched database of ``release-1.6``)

   =====  =====  ======  ===============  =================
   chain  clock  length  input            output
   =====  =====  ======  ===============  =================
   0      clk     1,655  ``scan_in[0]``   ``scan_out[0]``
   1      clk     1,656  ``scan_in[1]``   ``scan_out[1]``
   2      clk     1,655  ``scan_in[2]``   ``scan_out[2]``
   3      clk     1,656  ``scan_in[3]``   ``scan_out[3]``
   4      clk     1,655  ``scan_in[4]``   ``scan_out[4]``
   5      clk     1,656  ``scan_in[5]``   ``scan_out[5]``
   6      clk     1,656  ``scan_in[6]``   ``scan_out[6]``
   7      hclk      492  ``scan_in[7]``   ``scan_out[7]``
   =====  =====  ======  ===============  =================

The stitch stage removes the flip-flops that feed nothing (214 in
``release-1.6``, with 1,386 cells of logic that fed only them) before it
builds the chains.

Routing over and around the slice
=================================

The slice uses every routing layer: M1 to M7 carry its signals and its
clock tree, and M8 and M9 its supply mesh (2.0 um straps, on a 10.8 um
pitch on M8 and a 21.6 um pitch on M9).
The top therefore routes no signal over the slice.
The abstract LEF obstructs M1 to M8 over the whole outline and leaves
the M9 straps open as the supply pins, to which the top's grid connects.
Every edge carries pins at the die boundary, so two slices must not abut
on an edge with pins: a channel wide enough for the top's wires to the
pins must separate them.
The slice's cells and its own wiring keep the core margin of 1.08 um
inside the die edge.

Power
=====

The DSP top places its supply pads on a 50 um pitch over the slice.
Each rail of the slice is fed at its M9 straps, which are its supply pins,
at points 50 um apart along every strap of that rail.
The slice's static drop is held to 3% per rail with that feed; the top's
own drop adds to it.
With that feed the sign-off's static analysis read 2.71% on VDD and
2.07% on VSS (run ``release-1.6``), with the power of the sustained
workload at TT, 124.9 mW, in which the banks and stores count 1.5 mW and
2.5 mW each, since their views carry no power.

.. table:: Threshold-voltage mix and leakage (make leakage, release-1.6)

   =======  ========  =======  ==========  =======  ===========  ===========  ===========
   flavour  cells     cells    area (um2)  area     leakage SS   leakage TT   leakage FF
   =======  ========  =======  ==========  =======  ===========  ===========  ===========
   RVT      80,963    58.7%    10,809.2    57.8%    84.8 uW      6.1 uW       5.6 uW
   LVT      51,642    37.4%    6,911.1     37.0%    477.9 uW     49.0 uW      26.5 uW
   SLVT     5,331     3.9%     970.4       5.2%     663.6 uW     109.3 uW     70.3 uW
   all      137,936   100%     18,690.7    100%     1,226.3 uW   164.4 uW     102.5 uW
   =======  ========  =======  ==========  =======  ===========  ===========  ===========

The table counts the cells with a Liberty view (fill, decap and taps
aside) and takes each cell's leakage as the mean of its Liberty values
over its input states; the macros' views carry no leakage.
