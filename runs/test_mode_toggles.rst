Test-mode toggle clear and release 1.6
======================================

The return-toggle repair of bf65adc (run record "Return toggles and
release 1.5") clears ``read_toggle`` and ``error_toggle`` only while the
main end's ``xreq`` synchronizer, past its reset value, shows the fabric
end's request (``xreq_primed[1] & xreq_c``).
In the test mode both ends take ``rst_n`` from the port.
After a reset longer than a few ``hclk`` cycles the fabric end has
already seen ``xdone`` low, so ``xreq`` falls at the first ``hclk`` edge
after ``rst_n`` rises.
When that edge came before the first ``clk`` edge after the rise,
``xreq_c`` was 0 by the time ``xreq_primed[1]`` was set, the clear was
skipped, and ``xreq_seen``, which the test mode forces, let ``xdone``
rise anyway.
The fabric end had reset its synchronizers and edge detectors to 0
meanwhile, so a toggle left at 1 was taken as an error event or as the
data of a waiting read.
Commit 4b7a9a1 holds the repair, 43a8ef6 its tests.

Repair
------

In the test mode the toggles are cleared whenever the synchronizer shows
the request, reset value included:

.. code-block:: text

   toggle_clear = (xreq_primed[1] | test_mode) & xreq_c

The synchronizer takes its reset value at the first ``clk`` edge of the
reset, so the toggles are cleared from the second edge on.
The fabric end raises ``xreq`` at the first ``hclk`` edge of the reset
and clears its synchronizers and detectors at the second, so a clear can
reach at most a first synchronizer stage that is then cleared.
The mission mode is unchanged.
``xdone`` rises at the ``clk`` edge after the last clear in both modes,
and the fabric end samples the toggles only after its synchronized
``xdone`` rises two ``hclk`` edges later; the toggles' crossing entry and
the specification (Clocks and resets) now say so, in place of the entry's
earlier "at least two clk cycles after the last clear".

Tests
-----

.. table:: New tests, on bf65adc's ``cfg_regs`` and on the repair

   =================================  ==================================  ===============  =========
   test                               bf65adc                             4b7a9a1          run
   =================================  ==================================  ===============  =========
   bench ``scanflags``, flags         10 of 72 rounds set a flag          0 of 72          bench
   bench ``scanflags``, retried       5 of 72 sequences end OKAY with     0 of 72          bench
   reads, test mode                   SET_LENGTH's 5
   bench ``scanflags``, retried       0 of 72                             0 of 72          bench
   reads, mission mode
   bench ``scanflags``, power-on in   2 of 12                             0 of 12          bench
   the test mode
   ``return_race_tb``, flags          65 of 920 trials                    0 of 920         make race
   ``return_race_tb``, retried reads  40 of 1,200 trials                  0 of 1,200       make race
   =================================  ==================================  ===============  =========

``scanflags`` follows ``ahb`` in one bench run (3.2 s).
With ``test_mode`` high it drops ``rst_n`` alone for 12, 20 and 30 ns at
24 phases of ``hclk`` after a stream rule break and a CLEAR, retries
reads of LENGTH[0] through a 20 ns ``rst_n`` at 24 phases in both modes,
and makes 12 power-ons in the test mode with the read and ``err_stream``
toggles at 1.
``return_race_tb`` now drives ``test_mode`` into ``ahb_if``, the main
reset synchronizer and ``cfg_regs``, and adds flag and retry trials in
both modes at each of its five ``xdone`` skews.
With bf65adc's ``cfg_regs`` the bench run failed (``bench`` 15 of 16, 18
errors, all in ``scanflags``) and ``return_race_tb`` printed

.. code-block:: text

   return_race_tb FAILED: 0 read failures in 960 trials, 65 flag failures in 920 trials, 40 retry failures in 1200 trials, 0 skew errors

With the repair ``bench`` passed 16 of 16 and ``make race`` passed.
Misses: on bf65adc a flag was set only when ``rst_n`` fell 0.03 to 0.47 ns
or 1.7 to 2.47 ns after an ``hclk`` edge, a retried read failed only when
its first try came at the third ``hclk`` edge after the fall, and a
power-on failed at 2 of 12 phases.
The power-ons start with ``err_len`` and ``err_overlap`` at 0, since the
RTL runs start every flop at 0 and the short case breaks neither rule.

Layout by ECO
-------------

The repair changes one term of the ECO of release 1.5, so release 1.6
is the same ECO on the same database: ``release-1.4``'s routed database
(RTL of e95a251), copied with its build folder up to ``routed.odb``.
``eco/toggle_clear.tcl`` and ``eco/toggle_clear_netlist.py`` now build
the clear term from an AO21 in place of the OR2:

.. code-block:: text

   toggle_clear_n = (~xreq_primed[1] & ~test_mode) | ~xreq_c

on the QN of ``xreq_primed[1]``, the output of the existing inverter of
``test_mode`` (``_5095_``, net ``_2256_``) and ``_1304_`` (``~xreq_c``).
The cell count stays at nine.
``release-1.6`` ran ``eco/toggle_clear.sh gds`` at 4b7a9a1 on twelve
threads, from the repair round to the GDS, in 1 h 34 min.
The repair round found and mended the same misses as ``release-1.5``'s,
with 94 nets to route again (one more, for ``test_mode``'s inverter).
The reroute's first attempt went 1,302 and 66 violations and stopped on
the same pin without an access point as before
(``u_butterfly/combine_slot\[1\].combine_part\[1\].combine_tree/_241_/A``);
the second, in a session of its own with that net's wires removed, went
1,302, 66, 14 and 0 in 28 minutes, with a peak of 42.1 GB (43.3 GB in
the first).
The trim found no flavour swap to make.

.. table:: ECO stage of release-1.5 and release-1.6 (flow's own timing)

   ============================  ===========  ===========
   figure                        release-1.5  release-1.6
   ============================  ===========  ===========
   setup WNS at SS before        -8.9 ps      -8.9 ps
   setup WNS at SS after         +6.6 ps      +6.6 ps
   hold WNS at FF after          +4.8 ps      +4.8 ps
   shift-mode hold at FF after   +2.1 ps      +2.1 ps
   nets routed again             93           94
   routing violations            0            0
   cells                         132,356      132,356
   cell area                     18,446.6     18,446.6 um2
   ============================  ===========  ===========

Sign-off
--------

The recording run ``record-1.6`` (``signoff run signoff/cdeq_slice.toml
--record -j 12`` at 43a8ef6, on ``release-1.6``'s final database and GDS,
44 minutes) passed 28 checks and failed ``record`` only on its pending
row, which asked to be removed:

.. code-block:: text

   fail pending/*: nothing fails under the pending row cdeq_slice:record: remove the row
   SIGNOFF FAIL cdeq_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

It wrote release 1.6's figures to ``runs/signoff.csv`` (wire length
935,051 um, setup +6.6 ps at SS, hold +6.3 ps at FF, 2,826 excepted
endpoints, 124.9 mW), and dcb3b2e commits them with the pending list
empty.
Among the 28: ``slack`` 42 of 42 (+84.3 ps of shift setup at SS),
``sdc`` 23 of 23, ``crossings`` 12 of 12, ``rtl`` (12,554 of 12,556
registers proved, the other two by random runs), ``equiv``, ``bench`` 16
of 16, ``gatesim`` 24 of 24 (``ahb,scanflags`` included, on the
synthesized and the final netlist from four starting states),
``mutants`` 28 of 30 and 19 of 20, ``routing``, ``drc``, ``lvs`` and
``ir`` (2.71% on VDD, 2.07% on VSS).

``release-1.6``'s ``make signoff`` at dcb3b2e (``eco/toggle_clear.sh
signoff`` in a clean checkout on the same build folder, which ran only
the sign-off and the own checks) then ended its whole run in

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cdeq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures, and its own checks passed: ``make vt-mix`` (3.86%
SLVT and 58.70% RVT of the logic cells), ``make clock-report`` (``clk``
332.0 ps and 67.3 ps of skew at SS), ``make scan-shift`` (8 of 8 chains) and
``make four-state-final`` (14 of 14 outputs known after reset).
The views, built by the recipe of ``make views`` on four threads beside
``record-1.6``, pass ``make check-views`` and ``make check-views-test``.

Not run
-------

Release 1.6 was made in a build folder carried on from ``release-1.4``,
not rebuilt.
A ``make signoff`` from a clean checkout with an empty build folder,
which synthesizes the repaired RTL and needs no ECO, takes about ten
hours here; ``clean-1.6`` was started at dcb3b2e and stopped after the
clock stage (setup +20.1 ps at SS, hold +10.0 ps at FF, 132,327 cells,
the flow's own figures), so no sign-off run has judged its layout.
The earlier ``cfg_regs`` was judged only by the RTL benches above, not at
gate level.
