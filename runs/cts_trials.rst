Clock insertion delay trials
============================

The clock stage of ``flow-clean`` (LVT tree, macro buffers and balancing)
meets the 80 ps skew target for ``clk`` at SS with estimated wires but
misses the 350 ps insertion cap (414.3 ps latest at SS, see "Macro clock
buffers and clock balancing").
Runs ``cts-exp2`` to ``cts-exp5`` rebuilt the tree on ``flow-clean``'s
stitched database to find where the delay goes and what a change buys.
Each ran the clock stage and its repair session and then ``make
clock-report``'s script on the resulting database, with clock wires
estimated on M5 as the flow does; nothing was routed.
The trials were run-time edits of the clock stage's cell lists and
options in a scratch folder; none of them is committed, and their
databases were lost with the machine that ran them, so only the figures
below remain.

Where the delay goes
--------------------

The latest ``clk`` register on the LVT tree reads, along its path at SS:

.. code-block:: text

   port to the root buffer (BUFx4 driving cell, 17 fF)     42 ps
   root buffer                                             48 ps
   each further tree level                                 about 30 ps
   delay buffers on the ungated branch (five)              about 127 ps

The tree builder takes the 380 clock gates as sinks of their own, groups
them by four and reaches them by a three-level tree; each gate then drives
two more levels.
To match those gated branches it pads the ungated ``clk_regs`` branch with
delay buffers (message CTS-0036, 29 delay buffers in all), so the latest
pins lie at the depth of a gated branch either way.

Trials
------

.. table:: clk at SS, estimated parasitics, after repair

   ========  ==========================================  ========  =========  =====
   run       change to the clock stage                   latest    earliest   skew
   ========  ==========================================  ========  =========  =====
   base      ``flow-clean`` as built (LVT)               414.3     342.0      72.3
   cts-exp2  tree, root, macro, balance buffers and       357.3     292.7      64.6
             clock gates in SLVT
   cts-exp3  as exp2, ``-delay_buffer_derate 0.8``        357.3     292.7      64.6
   cts-exp4  as exp2, a BUFx16f SLVT buffer at the port   370.8     304.9      65.9
   cts-exp5  as exp2, macro clustering by 12 within      378.3     310.1      68.2
             60 um (balance log figures)
   ========  ==========================================  ========  =========  =====

The exp5 figures are the clock stage's own balance log before repair;
the others are ``make clock-report``'s.

``cts-exp2`` at the other corners read 274.4 ps and 52.3 ps of skew at TT
and 229.7 ps and 45.5 ps at FF; ``hclk`` read 198.9 ps and 25.4 ps at
SS.
After its repair session setup at SS was +17.2 ps and hold at FF +10.0 ps,
with 130,679 cells (18,480.5 um2), 4.4% of them SLVT.

Findings
--------

- SLVT clock cells take 57 ps off the latest pin, but leave it 7 ps
  over the cap at SS with estimated wires, before any routing detour.
- The derate of the tree builder's delay buffers does not change its
  balancing here: exp3 built the same 29 delay buffers as exp2.
- A strong buffer at the port adds a stage and makes the tree later.
- Larger gate clusters make the gated branches deeper, not shallower.

Rebalanced trees
----------------

A second set of trials read the tree stage by stage on ``flow-full``'s
stitched database (the same placement as ``flow-clean``).
Without their delay buffers, the gated branches' mean arrivals lie
between 311 and 379 ps, and the spread comes from the tree above the
gates: the gates' clock inputs arrive from 230 to 296 ps, while every
branch spends 75 to 90 ps below its gate.
The latest branches are dense engine gates under two last-level buffers
that drive 13 and 11 leaves.
The tree builder pads every branch up to the latest branch's mean
(about 379 ps) with whole delay buffers, which lands 35 ps past that
mean on the latest pins.

The change that helped replaces that padding with the flow's own
balancing:

- the tree builder's delay buffers on ``clk`` are removed after the
  build,
- the top buffer of the ungated registers moves beside the clock port,
  so that the port's driving cell drives only the short wire to the
  root,
- ``flow/clock_balance.tcl`` runs before the macro buffers join the
  leaves (a leaf that fed a macro buffer kept its early registers from
  being padded), with six rounds and a step of 26 ps, which matches the
  measured stages better than 22 ps,
- gates are split at 40 registers instead of 48, since a gate of 41
  spread registers put 20 ps of wire on the then latest pin.

.. table:: clk at SS, estimated parasitics, rebalanced trees

   ================  ===========  ========  ==========  =====
   run               clock cells  latest    earliest    skew
   ================  ===========  ========  ==========  =====
   base              LVT          414.3     342.0       72.3
   lvt-rebalance2    LVT          393.2     337.4       55.8
   slvt-rebalance2   SLVT         335.8     286.1       49.7
   ================  ===========  ========  ==========  =====

``slvt-rebalance2`` read 258.6 ps and 44.2 ps at TT and 217.6 ps and
41.8 ps at FF; ``hclk`` became later (240.6 ps at SS against 232.0) but
passes.
After the repair session it kept 335.3 ps at SS, with setup at +2.0 ps
(12 endpoints inside the 20 ps margin, against +20.3 ps for the base),
hold at FF +10.0 ps, 1,587 hold buffers against 2,486, and 130,265
cells (18,456.2 um2, 4.2% SLVT).
Its worst setup path launches through one engine gate and captures
through another 56 ps earlier.

Trials that failed the cap: gates driving their registers directly
(ICGx5, 440.5 ps, skew 100.9 ps), ``-clustering_unbalance_ratio 0.5``
(441.5 ps, and 427.0 ps with its delay buffers removed, skew 134.5 ps),
and the padding change without the reordering and the smaller split
(387.9 ps LVT, 350.1 ps SLVT with skew 97.5 ps).

With LVT cells no change reached the cap, and the extracted reading of
``flow-full``'s tree (394.3 ps) was only 20 ps below its estimate.
The SLVT rebalanced tree reaches it with estimated wires, at the cost of
setup margin and of a departure from the plan's LVT tree.

Leaf slews
----------

On ``slvt-rebalance2``, 66 of 152 leaf-buffer inputs read over 50 ps at
TT, the worst 93.1 ps on a leaf 104.8 um from its driver, and 34 tree pins
over 60 ps.
The tree builder adds levels only until a last-level buffer drives fewer
than 15 leaves, and each leaf took four gates (clusters up to 168 um
across) or some 30 registers, so one last-level buffer drove 10 to 16
leaves spread over 100 to 135 um.
This is the shape of ``clkbuf_leaf_84_clk`` in ``flow-full``, which read
54 ps estimated and 124 ps routed and was late enough to fail hold on the
scan paths behind it.
This build of the tree builder has no limit on fanout or slew, so run
``cts-leaf4`` clustered gates by three within 50 um and free registers by
six within 30 um, which adds a level to each tree (130 gate clusters in
four levels, 68 register clusters in three).
Its macro buffers then picked a feed 157 um away and used the wire as
delay (120.3 ps of slew on ``clkbuf_macro_5/A``), so run
``cts-leaf4-feed`` also takes feeds only within 60 um, the nearest one if
none is, and makes up the rest with whole delay buffers (two were
needed).

.. table:: Leaf clustering, estimated wires, after the repair session

   ==================================  ===============  ===============
   figure                              slvt-rebalance2  cts-leaf4-feed
   ==================================  ===============  ===============
   clk at SS, latest / skew (ps)       335.3 / 50.1     339.0 / 54.6
   clk at TT, latest / skew (ps)       258.3 / 44.6     259.4 / 44.2
   clk at FF, latest / skew (ps)       217.0 / 41.9     216.9 / 39.4
   hclk at SS, latest / skew (ps)      240.0 / 30.2     223.8 / 19.1
   tree pins over 60 ps at TT          34               2
   leaf inputs over 50 ps at TT        66 of 152        3 of 203
   setup at SS / hold at FF (ps)       +2.0 / +10.0     +20.1 / +10.0
   hold buffers, cells                 1,587, 130,265   1,478, 130,232
   ==================================  ===============  ===============

Moving the port nets' buffers beside the ports as well cut ``clk`` at SS
to 336.7 ps but raised skew to 59.6 ps and the first-level slews to
97.8 ps, and was dropped.
``cts-leaf4-feed`` is the clock stage of the flow since this record.

Routed leaf nets
----------------

Of the 15 register clock pins over 60 ps at TT in ``whole-full``, 11 hang
on ``clknet_2_0__leaf_engine_clk_split_105``, which estimated at 25 ps and
read 63.8 ps routed: its 71.7 um of wire ran 2.26 times its half
perimeter, 30 um of it on M2 and M3, with 2.66 kOhm in all.
The global router applies the clock layer range (M4 to M7) only to clock
nets without register clock pins: the leaf nets got guides on M2 to M7,
and 74% of their 25.4 mm of routed wire lies on M2 and M3, against 1% to
6% for the other clock nets.
A global route of the clock nets alone on M4 to M7, estimated on
global-route parasitics, brought the worst leaf slew at TT from 82.3 ps
to 52.7 ps with no pin over 60 ps, for 2% more M4 and M5 usage.
That needs the leaf nets' guides replaced after the main global route,
which has not been written or routed, so it is not in the flow.
The long upper-level nets (``clknet_3_4_0_clk``, 136.7 um on M4 and M5,
128 ps at the next buffer's input) are a separate case that only a routed
tree can judge.

