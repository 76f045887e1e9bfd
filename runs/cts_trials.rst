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

Nothing from these trials is in the flow yet.
The cap needs the gated branches made shallower (fewer levels between the
root and the clock gates, and fewer below them), since the ungated branch
is only padded to their depth; SLVT cells alone are not enough, and an
SLVT tree also departs from the plan's LVT tree, so it waits for a change
that reaches the cap.
