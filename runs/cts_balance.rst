Macro clock buffers and clock balancing
=======================================

Run ``cts-balance`` built the clock tree on the stitched database of the
``flow-freeze`` placement (frozen RTL) with the clock stage of this
record, then repaired setup and hold in the stage's second session.
It was not routed; the figures use estimated parasitics with clock wires
on M5, the flow's own estimate.

The clock stage as it stood, run on the same database as part of
``flow-freeze``, missed both clock targets.
Its latest ``clk`` pins were the bank clock pins, which joined leaves of
the free branch with registers on them:

.. code-block:: text

   clkbuf_leaf_36_clk_regs (BUFx8)   388.2 ps, fanout 7
   gen_bank[7].u_bank_ram/u_macro/rclk 475.3 ps

A macro clock pin loads 25 fF, so four bank pins on one ``BUFx8`` leaf
added 87 ps behind it.
The registers themselves spread from 324.1 to 414.3 ps at SS.
On the same tree, ``delaybuf_16_clk`` alone added 55 ps in front of the
latest gated registers, while the earliest gates hung straight from
top-level leaves.

The fix gives each macro a ``BUFx12`` LVT buffer beside its clock pins,
fed from the ungated tree net that measures nearest the median register
arrival, and then puts ``BUFx4`` delay buffers in front of the highest
early subtrees until no sink is more than 70 ps ahead of the latest.

.. code-block:: text

   macro clock: median clk register arrival 373.0 ps
   macro clock: clkbuf_macro_0 from clknet_leaf_7_clk 378.4 ps
   ...
   clock balance: round 0, 11797 sinks from 323.4 to 413.1 ps
   clock balance: round 0, 9 delay buffers below 343.1 ps
   clock balance: round 1, 1 delay buffers below 343.1 ps
   clock balance: round 2, 11797 sinks from 344.3 to 413.1 ps

Both trees were read at SS with the same estimate, before repair, and
the new one again after repair by ``make clock-report``'s script on
``cts.odb``:

.. table:: clk at SS, estimated parasitics

   ====================  ============  ============  ============
   figure                flow-freeze   cts-balance   after repair
   ====================  ============  ============  ============
   latest (ps)           475.3         413.1         413.2
   earliest (ps)         324.1         344.3         339.5
   skew (ps)             151.2         68.8          73.7
   latest pin            bank clock    register      register
   ====================  ============  ============  ============

After repair, setup at SS was +20.3 ps and hold at FF +10.0 ps, with
131,153 cells (18,517.7 um2).
Skew at SS now meets 80 ps with estimated wires.
The insertion delay at SS (413.2 ps) still misses 350 ps, because the
tree is eight to nine stages deep at about 35 ps a stage and its first
buffer already sits at 90 ps behind the port's driving cell.
Read the same way at TT and FF, ``clk`` passes both targets: latest
304.2 ps and skew 56.1 ps at TT, 245.0 ps and 47.7 ps at FF (``hclk``
168.0 and 24.0 ps at TT).
Nothing here was routed; the routed database's extracted figures are the
ones that count.
