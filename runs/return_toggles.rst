Return toggles and release 1.5
==============================

The repair of ``set_broken`` in the RTL repair after release 1.3 passes
``main_copy`` through two plain ``hclk`` flops, so the fabric end learns
of an ``rst_n`` fall two ``hclk`` edges later than before.
The main end still reset its return toggles (``read_toggle`` and the
three ``error_toggle`` bits) when its own reset began, and that change
could now reach the fabric end before the fabric end cleared its edge
detectors.
A lone ``rst_n`` then set an error flag that had been cleared, and a read
pending when ``rst_n`` fell could end with OKAY and the previous read's
data.
Commit bf65adc holds the repair, 45f25cc its tests.

Repair
------

The toggles now keep their value through the main end's own reset.
They are cleared only while the main end's ``xreq`` synchronizer, past its
reset value, shows the fabric end's request (``xreq_primed[1] & xreq_c``).
At that time the fabric end already holds its toggle synchronizers and
edge detectors clear, since ``main_ready`` fell with ``xreq``, and it
releases them only when the synchronized ``xdone`` rises, two ``hclk``
edges after ``xdone``, which rises at the ``clk`` edge after the last
clear.
A change made by a reset therefore never reaches an unmasked edge
detector, whatever the skew between the two synchronizers, and no
timing between the two clocks is relied on.
``ahb_if`` is unchanged, and so is the block period (2,719 cycles at
1,024 points in the ``workload`` run).

Tests
-----

.. table:: New tests, on the earlier ``cfg_regs`` and on the repair

   ========================  ============================================  ====================  ===========
   test                      earlier ``cfg_regs`` (edc43f2)                repaired (bf65adc)    run
   ========================  ============================================  ====================  ===========
   bench ``flags``           24 of 24 phases set ``err_stream`` again      passes                bench
   ``return_race_tb``,       39 of 960 reads OKAY with SHIFT[0]'s data     960 reads pass        make race
   reads                     (16 at +0.3 ns, 23 at +0.6 ns of skew)
   ``return_race_tb``,       111 of 120 trials set a flag                  120 trials pass       make race
   flags
   ========================  ============================================  ====================  ===========

``flags`` follows ``mreset`` and ``pulse`` in one bench run.
It sends a block whose first beat has no ``in_first``, writes CLEAR with
0x700 and then drops ``rst_n`` alone at 24 phases of the ``hclk`` period,
held 2 to 10 ns.
``return_race_tb`` joins the real ``ahb_if`` and ``cfg_regs`` and delays
``ahb_if``'s view of ``xdone`` against its view of the toggles by 0,
+0.3, +0.6, -0.3 and -0.6 ns, with ``rst_n`` falling at 12 phases of
``hclk`` in two cycles of a pending read.
On the earlier ``cfg_regs`` the reads failed only with ``xdone`` late
(no read failed at 0 ns or with late toggles), and with late toggles 3
and 6 of the 24 flag phases passed.
The unit bench's own checks were seen to fail on copies without the
delays (1,728 skew errors) and with every fall 10 ns later (no pending
read, so its guard failed).
Its check that ``main_ready`` returns was not seen to fail.

Layout by ECO
-------------

A new flow run from synthesis takes about ten hours on this machine (run
record "RTL repair after release 1.3"), so the repair was laid out as an
ECO on ``release-1.4``'s routed database, whose RTL is e95a251's.
The toggle flops' synthesized D logic already gives 0 while
``end_reset`` is high, so the new next state is

.. code-block:: text

   (old D | (end_reset & q)) & ~(xreq_primed[1] & xreq_c)

built from nine cells (one OR2, and a NOR2 and an OA21 for each of the
four flops) on nets that synthesis already has: ``cross_rst_n``,
``_1304_`` (``~xreq_c``), the QN of ``xreq_primed[1]`` and each flop's D
and QN.
``eco/toggle_clear.tcl`` makes the edit in the ECO stage's repair round,
through the stage's hook ``FLOW_ECO_PATCH``, so the round places the
cells, repairs around them and routes their nets with its own.
``eco/toggle_clear_netlist.py`` makes the same edit to the synthesized
netlist, which the sign-off's equivalence check compares with the final
one, and ``eco/toggle_clear.sh`` runs both on a build folder that has
reached ``routed.odb``.
Nothing before the ECO stage was run again: ``release-1.5``'s build
folder is a copy of ``release-1.4``'s up to ``routed.odb``, and the
checkout's file times are set to the synthesized netlist's, so that make
keeps those stages.

The repair round found the same misses as ``release-1.4``'s (39 pins
over the slew margin, four setup endpoints at -8.9 ps) and made the same
repair (10 cells resized and 19 buffers for slew, 15 span buffers, 13
cells resized, 12 of them to a faster flavour), with 93 nets to route
again, 20 more than before for the nine new cells.

The reroute's first attempt stopped on the same pin as in
``release-1.4``, after passes of 1,238 and 63 violations:

.. code-block:: text

   [ERROR DRT-1231] Pin u_butterfly/combine_slot\[1\].combine_part\[1\].combine_tree/_241_/A does not have access point

In ``release-1.5-try`` the stage then removed that net's wires and ran
``detailed_route`` again in the same session, as it was written to do.
That second route began from the first one's 63 markers, fell to 1,301,
126, 74 and 63 again, and held 63 to its last pass.
A third route after the marker nets' wires were removed again began at
63, and the run was stopped.
``release-1.4``'s 66 had come the same way, so the markers carried over
between routes in one session, not a congestion of the repair.
The stage now routes every attempt in a session of its own, which starts
again from the swapped database and first removes the wires of every net
that an earlier attempt listed (for a pin without an access point, or
named by a leftover marker).
In ``release-1.5`` the first attempt was ``release-1.5-try``'s, on the
same database, and the second, with the one net listed, went 1,238, 63,
11 and 0 violations in 32 minutes, with a peak of 43.4 GB.

.. table:: ECO stage of release-1.4 and release-1.5 (flow's own timing)

   ============================  ===========  ===========
   figure                        release-1.4  release-1.5
   ============================  ===========  ===========
   setup WNS at SS before        -8.9 ps      -8.9 ps
   setup WNS at SS after         +6.6 ps      +6.6 ps
   hold WNS at FF after          +4.8 ps      +4.8 ps
   shift-mode hold at FF after   +2.1 ps      +2.1 ps
   routing violations            66           0
   cells                         132,347      132,356
   cell area                     18,445.8     18,446.6 um2
   ============================  ===========  ===========

Sign-off
--------

``release-1.5``'s ``make signoff`` (at 742b045, whose design, flow and
constraints are 9ac5440's) ran the whole sign-off run on the final
database and GDS in 47 minutes.
It passed 25 checks, among them ``equiv`` (the patched synthesized
netlist against the final one), ``rtl`` (12,554 of 12,556 registers
proved equal to the RTL of this repair, the other two with no difference
in 64 random runs of 20,000 cycles), ``crossings`` (12 of 12), ``bench``
(16 of 16), ``gatesim`` (12 runs from four starting states), ``coverage``,
``mutants`` (28 of 30 and 19 of 20), ``lvs``, ``ir`` and ``clocks``, and
it failed four:

.. code-block:: text

   SIGNOFF FAIL cdeq_slice (not signed off): 25 passed; failed: routing, drc, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

``routing`` and ``drc`` found nothing (no router marker, and no DRC rule
beyond those that stock blocks break), and failed only on their rows in
``signoff/pending``, which they asked to have removed:

.. code-block:: text

   nothing fails under the pending row cdeq_slice:routing: remove the row

``slack`` failed in the shift mode alone, at every corner, on 801
endpoints:

.. code-block:: text

   setup/shift/SS  -1.242 ns (at least 0), hresetn to u_cfg_regs/gen_set[0].gen_row[0].overlap_value[6]$_DFF_P_/D; 801 of 25653 endpoints miss

The configuration-reset repair of e95a251 takes the configuration reset
from the ``rst_n`` and ``hresetn`` ports in the test mode, so ``hresetn``
reaches the ``clk`` domain's configuration registers there, and the shift
constraints held that path, which starts 1.25 ns after ``hclk`` as every
fabric input does, to the crossings' bound of one ``clk`` period
(0.889 ns), which no layout can meet.
Release 1.3's RTL had no such path, and ``release-1.4``'s whole run was
stopped before ``slack`` ended.
72f9722 bounded the path to the mission mode's ``hclk`` period (2.5 ns)
instead, and ``signoff run --only slack,sdc`` in a folder of its own
passed ``slack``, 42 of 42, but failed ``sdc`` on the specification's
longest maximum delay:

.. code-block:: text

   fail limits/shift: set_max_delay: 2.5 (at most 0.889)

Two more versions failed.
With the budget counted from the port's edge (7e593fb) the first attempt
of the recording run ``record-1.5`` read -0.103 ns of shift hold at SS
from ``hresetn`` into the ``hclk`` registers, and CI's early check at the
same commit failed ``sdc`` on the port rule, which asks the fabric's
budget in every mode:

.. code-block:: text

   fail input_delay/shift: hresetn: [0, 0] ns as written at SS (min at most 0, max at least 1.25)

A zero budget from the registers' mean clock arrival (eab4e28) breaks the
same rule; ``record-1.5``'s second attempt, at that commit, passed
``slack`` (42 of 42) and was stopped before ``sdc``.
6ac1583 keeps the 1.25 ns budget and holds ``hresetn`` high by case
analysis while the chains shift: it acts only through D inputs, which no
flop takes then, and the tester holds it.
The early check on CI's placed database passes ``sdc`` (23 of 23),
``constrained`` and ``exceptions`` with it, and ``slack-1.5``
(``signoff run --only slack,sdc,constrained,exceptions`` on the final
database, in a folder of its own) passed ``slack``, 42 of 42: +6.6 ps of
setup at SS and +6.3 ps of hold at FF in the mission mode, +84.3 ps of
setup at SS in the shift mode; it passed ``sdc`` (23 of 23),
``constrained`` and ``exceptions`` too, and the excepted endpoints fell
to 2,826.

Not run
-------

No whole sign-off run has been made with 6ac1583's constraints, so
release 1.5 is not signed off.
``record`` needs a recording run (``signoff run --record``) on release
1.5, which writes its figures to ``runs/signoff.csv`` and is itself a
whole run; ``signoff/pending`` lists ``record`` until then.
A clean ``make signoff`` of this commit, which synthesizes the repaired
RTL and needs no ECO, has not been run either (about ten hours here).
``record`` failed on three figures against release 1.3's record: the
setup slack (the shift path above), the wire length (935,046 um against
914,970, over the tolerance of 18,300) and the excepted endpoints (5,940
against 5,908; which of the repaired RTL's endpoints came under the
exceptions was not looked into).
Release 1.6 (run record "Test-mode toggle clear and release 1.6") takes
release 1.5's place, and no recording or whole run was made on release
1.5 with 6ac1583's constraints.
