Clock tree trials on the second placement
=========================================

The clock tree stage was tried on a copy of the second placement (RTL of
7624064), stitched by the new stitch stage, before the placement of the
current RTL was ready.
The trials judge the tree only; they were not routed.

The first tree, from the stock ``clock_tree_synthesis`` with LVT buffers
and M5 clock wires, missed both clock targets by far at SS:

.. code-block:: text

   clk_latest_ps 606.1
   clk_earliest_ps 420.4
   clk_skew_ps 185.6
   clk_latest_1 u_coef_ram1/u_macro/clk 606.1
   hclk_latest_ps 221.4
   hclk_skew_ps 21.5

The tree builder balanced the free branch of ``clk`` against the branch
behind ``u_engine_gate``, which holds about 11,000 of the 11,775 ``clk``
registers, by chains of up to ten ``BUFx12`` delay buffers (about 25 ps
each), and it placed the other clock gates behind similar chains.
The engine gate's own clock pin was reached at 126 ps, so the enable path
into it lost the whole depth of the gated tree:

.. code-block:: text

   Startpoint: u_main_reset/chain[2]$_DFF_P_
   Endpoint: u_engine_gate/u_cell (rising clock gating-check end-point clocked by clk)
   ...
   501.7 ^ u_main_reset/chain[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   1123.7   data arrival time
   1015.2 ^ u_engine_gate/u_cell/CLK (ICGx1_ASAP7_75t_L)
   -208.6   slack (VIOLATED)

Larger sink clusters (30 sinks within 60 um) made it worse, with and
without ``-balance_levels`` (latest 721.7 and 719.3 ps, skew 313.7 and
295.6 ps).

Splitting every clock gate with more than 48 registers into one
``ICGx3`` gate per cluster of at most 48 nearby registers (36 gates became
332) put every register at the same depth below the root:

.. table:: Trial trees at SS, estimated parasitics

   ========================  ==========  ==========  ==========  ==========
   figure                    stock       30 sinks    BUFx24      split
   ========================  ==========  ==========  ==========  ==========
   clk latest (ps)           606.1       721.7       719.3       499.2
   clk earliest (ps)         420.4       408.0       423.7       325.6
   clk skew (ps)             185.6       313.7       295.6       173.7
   delay buffers             47          48          39          39
   ========================  ==========  ==========  ==========  ==========

The split tree still misses both targets.
Its latest pins are the macros' clock pins, which joined leaves of the
free branch that sit behind the remaining delay buffers.
The repair after the stock tree reached -16.3 ps of setup, and its hold
repair was still adding buffers on scan links (about 6,000 at -97 ps) when
the trial was stopped.
