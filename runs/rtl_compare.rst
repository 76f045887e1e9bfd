Comparison with the RTL and memory mapping
==========================================

The sign-off's ``rtl`` check compares the final netlist with the RTL
register by register.
On ``flow-grt`` it found 2,861 of 12,077 registers whose next states
differ, with 218 RTL and 351 netlist registers left without a partner,
while ``equiv`` (final against synthesized netlist) and the bench on both
netlists passed.
So the difference arises in synthesis.

Runs ``rtl-base`` and ``rtl-memories`` reproduced the check without a
layout: ``make synth floorplan`` at d81e7fa, with the floorplan database
copied to the final database's place, then ``signoff run
signoff/cdeq_slice.toml --only rtl``.
The floorplan database already holds the scan ports, which the RTL has
tied off, so the comparison ran as on the full layout (about five minutes
a run on two cores).

Cause
-----

``read_slang`` makes a memory of every unpacked array that a clocked
process writes (``position``, ``code_at``, ``fixed``, ``direct_re`` and
others).
The hierarchical branch of ORFS's synthesis then runs ``synth -run
:fine``, whose memory passes merge the words of a memory whose ports all
have constant addresses into one wide word, and the flip-flops are later
named by bit of that word.
The sign-off's reader maps the same memories word by word, so the names
no longer agree:

.. code-block:: text

   netlist  u_read_seq.position[0][13]
   RTL      u_read_seq.position[1][3]

Most such bits get no partner, and some pair with a register that holds
other bits (``u_twiddle_seq.position[0][0]`` was reported as differing).
The registers that they feed then read as unmatched, and the recoded state
machines (``u_ahb_if.phase``, ``u_block_ctrl.engine_state``) and the AHB
FIFO behind them stayed unmatched too.

.. table:: Registers without a partner in rtl-base

   ================================================  =====  =======
   class                                             RTL    netlist
   ================================================  =====  =======
   memory words merged into wide words               140    120
   read ports of the length table                    17     25
   recoded state machines                            6      10
   same name on both sides, not paired               17     17
   merged duplicates                                 4      0
   constant (``u_out_stage.last_beat``)              3      0
   flattening aliases, merged or constant bits       28     8
   ================================================  =====  =======

Fix
---

``flow/synth_memories.tcl`` runs ``memory_collect`` and ``memory_map``
through ORFS's ``SYNTH_CANONICALIZE_TCL`` hook, right after the RTL is
read, so that every array becomes registers word by word before synthesis
can widen it.
``SYNTH_ARGS`` can't reach the hierarchical branch's first ``synth``
call, and ``read_slang --no-implicit-memories`` flattens each array into
one vector, whose names still disagree (tried on a small module).

.. table:: rtl check before and after

   =====================  =================  =================
   figure                 rtl-base           rtl-memories
   =====================  =================  =================
   registers that differ  2,837 of 11,992    532 of 12,524
   differs / unmatched    13 / 2,824         174 / 358
   undecided              17                 12
   no partner, RTL        215                9
   no partner, netlist    180                2
   synthesized cells      127,230            127,758
   cell area (um2)        21,637.1           21,728.2
   =====================  =================  =================

The gate-level bench passed on ``rtl-memories``' synthesized netlist and
on the netlist of its floorplan database (``signoff run --only gatesim``,
24 of 24 items).
The length tables are now mapped as logic too, so ``block_len`` is again
a register of its own name; whether its ``[[retimed]]`` entry is still
needed was not tested.

What is left
------------

Every remaining point lies in ``u_butterfly``: the 174 differing
registers are words 3 and 7 of ``slot_sum`` and ``slot_carry``, and most
of the unmatched ones are the butterfly's outputs and words 0 and 1.
They sit behind ``slot_negate`` and ``slot_carry_in``, which are
duplicates in the RTL (each ``slot_negate`` bit equals ``inverse_stage``
or its inverse, and each ``slot_carry_in`` equals bit 0 of its
``slot_carry`` word); synthesis keeps four of the eight ``slot_negate``
flip-flops and none of ``slot_carry_in``.
Tracing the netlist by hand found the right flip-flop on each of those
words, and a random simulation of the butterfly alone, RTL against the
new netlist with the kit's cell models, showed no difference in 5,418
cycles, while the same netlist with one ``slot_negate`` input inverted
differed in 1,086 of 1,459 cycles.
This points at the matching of merged duplicates, not at a synthesis
fault, but it is not a proof, and the check still fails on them.

Not run: placement, routing and timing of the new netlist.
The fix entered the flow after ``flow-full`` had been synthesized, so
that run still carries the wide-word names.

Dead registers behind open ports
--------------------------------

On ``flow-close``'s final database (partial run ``close-decks``) the
check was down to 22 of 12,197 registers, five of them named:
``u_twiddle_seq.position[1]`` to ``[4]`` and ``u_twiddle_seq.span``.
The registered copies of the synthesis hook had cleared ``u_butterfly``.
``u_twiddle_seq`` is an ``addr_gen`` whose operand, radix, shift and
last outputs the top leaves open.
Hierarchical synthesis keeps each module whole (``SYNTH_HIERARCHICAL``
with ``SYNTH_MINIMUM_KEEP_SIZE`` 0 and no ``SYNTH_OPT_HIER``), so all
three ``addr_gen`` copies keep 198 flip-flops each, while the check reads
the RTL flat and keeps only ``position[m][3:0]`` and ``span[3:0]`` of
this copy.
Scan stitching then reads the dead flip-flops on their scan inputs, so
the check counts them as live, finds no partner, takes ``position`` and
``span`` for recoded state, and pairs four RTL bits with ten netlist bits.
A Yosys induction (``equiv_make``, ``equiv_induct -seq 1``) of the RTL
module against the synthesized ``u_twiddle_seq`` proved 234 of 234
points, and against the final netlist's copy with ``scan_en`` and
``test_mode`` at 0, 199 of 199, so the netlist is not wrong.
These runs were made at the scale of the module in a scratch folder.

Module-scale trials of the ORFS synthesis steps showed that the points
clear only with two changes together: ``SYNTH_OPT_HIER = 1``, which
removes the logic behind a parent's open outputs (``u_twiddle_seq`` from
198 flip-flops to 88), and a keep in the synthesis hook that holds only
the merged bits of a word instead of the whole word (``span[9:4]`` can
then go as well, 82 flip-flops).
The copy then passed the check's comparison at module scale (268 of 268
points).
A trial synthesis of the whole design with both changes (``synth-opt-hier``)
gave 116,378 cells and 19,784 um2 against 130,294 and 21,869 um2 (macros
included), and it flattened the small modules inside ``u_ahb_if``
(the CDC FIFO, its clock gates and synchronizers) into their parent.
The constraints, the sign-off configuration and the crossing list name
cells inside those modules, so the change is not yet in the flow: it
needs a full run, with those names checked, before it replaces the
current synthesis.
The other 17 points (``u_butterfly.total``, ``u_out_stage``,
``u_block_ctrl.switch_wait``, ``u_post_mult.digits_im[2]``) were not
looked at.

``block_len`` is a register of its own name in ``flow-close``'s netlist
(``block_len[0]`` to ``[3]``), and ``u_block_ctrl._1321_`` is an OR gate
there, so its ``[[retimed]]`` entry no longer held and was taken out.

State encoding and constant bits
--------------------------------

The first clean build of 5999d54 (``clean-a``, stopped in placement once
the change below was made) gave a floorplan database on which the check
(``rtl-a``, ``signoff run --only rtl`` with ``-D flow=`` on a folder that
holds its ``synth.v`` and its floorplan database as the final one) found
9 of 12,531 registers differing: ``u_block_ctrl.switch_wait`` and
``u_out_stage``'s ``busy[0:1]``, ``rd_req[0:1]`` and ``return_last[0:3]``.
The netlist had two registers without a partner, ``u_block_ctrl._1353_``
and ``_1354_``, and the RTL three, ``u_out_stage.last_beat[2:0]``.
The dead flip-flops of ``u_twiddle_seq`` do not show on a floorplan
database, since scan stitching has not yet read them.

* ``u_block_ctrl``: Yosys's FSM pass re-encoded ``engine_state`` (three
  bits in the RTL) as five one-hot registers and left two unnamed ones in
  the same process; ``switch_wait``, which registers ``engine_next ==
  ENGINE_WAIT``, could then not be paired.
* ``u_out_stage``: ``last_beat`` has no reset, and every load writes ones
  into its three low bits; ``opt_dff`` takes the RTL's unknown power-up
  value as that constant and removes them, so the registers that compare
  against ``last_beat`` differ until the first load.

Listing those registers under ``[[retimed]]`` (``rtl-a2``) did not help:
the check said that no listed register reaches ``switch_wait``, and its
random runs, which start from a random state, still saw ``last_beat``'s
fan-out differ.
A ``keep`` on the ``last_beat`` register did not hold either: ``opt_dff``
makes a new register when it adds the load enable, and the new one has no
``keep`` (shown on a small module in a scratch folder, and in
``synth-fsm`` below).

.. table:: Trials at the floorplan, whole design

   =====================  ==========================================  =======  ===========  ==================
   run                    synthesis                                   cells    area (um2)   rtl
   =====================  ==========================================  =======  ===========  ==================
   rtl-a                  5999d54                                     130,294  21,869.1     9 of 12,531 differ
   synth-opt-hier-fsm     ``SYNTH_OPT_HIER``, no FSM recoding, keep   116,370  19,754.7     8 of 12,343 differ
   synth-fsm              no FSM recoding, keep on ``last_beat``      130,612  21,872.7     8 of 12,537 differ
   rtl-c                  d9fbe95: no FSM recoding, ``last_beat``     130,522  21,873.7     passes (a)
                          with an initial value of zero
   =====================  ==========================================  =======  ===========  ==================

(a) 12,536 of 12,538 registers proved, two (``u_ahb_if.hrdata[30:31]``)
on 64 random runs of 20,000 cycles with no difference; the check failed
only on its stale pending row.
Areas include the macros' Liberty area.

Turning FSM recoding off (``fsm_encoding`` ``none`` on every wire in the
synthesis hook) paired ``switch_wait``; an initial value of zero on the
``last_beat`` wire stops ``opt_dff`` from replacing the three bits, and the
mapped flip-flops carry no initial value (``synth.v`` of ``release-1.0``
holds none).
d9fbe95 puts both in the flow, and the release run was built with it.

``synth-opt-hier-fsm``'s netlist, placed without timing and stitched
(``rtl-x``, ``FLOW_PLACE_REPAIR=0``) with the hook of d9fbe95 and
``SYNTH_OPT_HIER``, still gave 8 of 12,177 registers differing on the
stitched database: ``u_twiddle_seq.span``, six bits of
``u_butterfly.total[0]`` and ``u_post_mult.digits_im[2]``, with
``u_butterfly.tree_part[0:1].total_rows[96]`` and ``twiddle_im[64]``
without a partner in the netlist, so removing the logic behind open
ports alone does not clear the points that scan stitching exposes.

On the stitched database of ``release-1.0`` (d9fbe95; partial run
``rtl-cs``, the same check on a folder that holds that database as the
final one), 13 of 12,196 registers differ: ``u_twiddle_seq.position[1]``
to ``[4]`` and ``span``, which differ, and ``u_twiddle_seq.position[0]``,
six bits of ``u_butterfly.total[0]`` and ``u_post_mult.digits_im[2]``,
which have no match.
204 netlist registers have no partner: 95 in ``u_twiddle_seq``, 47 in
``u_write_seq``, 39 in ``u_read_seq``, 16 in the AHB FIFO's
``value[30:31]`` and 7 in ``u_twiddle_gen``, which are the flip-flops
behind ports that the parent leaves open, as described above for
``u_twiddle_seq``; 27 RTL registers have none.
So the state-encoding and ``last_beat`` fix holds, and what is left is
the class of dead flip-flops that scan stitching makes visible, which
stays in the pending list.
Dead flip-flops on the chains
-----------------------------

The check was then run on ``release-1.0``'s databases on either side of
scan stitching, each in a folder that holds ``synth.v`` and the database
as the final one (``signoff run --only rtl -D flow=...``).
The placed database, whose scan flops already have SI and SE on
``scan_en``, passes; the stitched one gives the 13 points again; and the
stitched database with only the 229 SI pins that dead flops drive put back
on ``scan_en`` passes, with no cell removed and the live chain order
unchanged.
So placement plays no part, and the dead flops alone cause all 13 points,
the ``u_butterfly`` and ``u_post_mult`` ones included.

Tracing back from the output ports and macro inputs of the placed
database finds 230 flops that reach neither an output, a macro input nor
a live flop: 116 in ``u_twiddle_seq``, 48 in ``u_write_seq``, 39 in
``u_read_seq``, 16 in the AHB FIFO's ``value[30:31]``, 7 in
``u_twiddle_gen`` and 4 in ``u_block_ctrl``'s ``overlap``.
Stitching makes each of them drive a scan input, 229 the next flop's SI
and one a ``scan_out`` buffer.
The netlist keeps all ten bits of ``u_twiddle_seq``'s ``position[1]`` to
``[4]`` and six of ``span``, while the RTL read flat keeps only the four
low bits of each; once the dead bits count as state, the low bits lose
their partners.
``u_butterfly.total[0]``'s bits 30 to 32 and 63 to 65 read a sign bit that
synthesis keeps once for four row bits (the RTL's ``total_rows[96]`` has
no netlist flop, and the check names it), and ``u_post_mult.digits_im[2]``
reads ``twiddle_im[64]``, which ``u_twiddle_gen`` drives from bit 63 by a
buffer.
Why dead flops on the chains stop the check from pairing those merged
duplicates, which it pairs on the unstitched databases, was not settled.

The stitch stage now removes every dead scan flop with the logic around
it that feeds only dead cells, before it builds the chains (``rtl-dead``,
``flow/stitch.tcl`` on a copy of ``release-1.0``'s placed database, two
minutes).
A first version that removed only the fan-in left 62 pins undriven and
``hwdata[30:31]`` unread, so each group is taken whole, and a group that
holds an input port's only reader stays (the FIFO's 16 flops).
It removed 214 flops and 1,389 other cells, and the chains became six of
1,654 flops and one of 1,653 on ``clk`` and one of 486 on ``hclk``.

.. table:: Check on release-1.0's databases around stitching

   ====================  ===============================  ==========================================
   run                   database                         rtl
   ====================  ===============================  ==========================================
   rtl-placed            placed                           12,536 of 12,538 proved, 2 on random runs
   rtl-stitched          stitched (as ``rtl-cs``)         13 of 12,196 differ
   rtl-unlink            stitched, dead flops' SI links   12,536 of 12,538 proved, 2 on random runs
                         put back on ``scan_en``
   rtl-dead              stitched by the new stage        12,536 of 12,538 proved, 2 on random runs
   ====================  ===============================  ==========================================

The two registers on random runs are ``u_ahb_if.hrdata[30:31]``, with no
difference in 64 runs of 20,000 cycles, as on ``rtl-c``.
Each of these runs failed only its ``pending/*`` item, which asks for the
pending row to go once nothing fails under it.
On ``rtl-dead``'s database the sign-off's ``structure`` (7 of 7) and
``equiv`` (12,067 of 12,067 registers) checks passed, and ``make
scan-shift``'s script on a netlist written from it shifted all eight
chains without a mismatch.
``dead-grt`` then ran ``make grt FLOW_THREADS=8`` at 694ba0c on a copy of
``release-1.0``'s placed database: stitching with the new stage, the clock
tree and global routing with their repairs.
Global routing had no overflow, and the flow's own timing read -5.2 ps of
setup at SS (``butterfly_from_mult`` into ``u_butterfly``'s rows, the
path family that ``release-1.0`` read at -0.4 ps there and the ECO stage
repairs) and +9.1 ps of hold at FF, with 131,495 cells.
On its global-routed database the sign-off's ``rtl`` check proved
12,536 of 12,538 registers, with the same two on random runs, and
``structure`` and ``equiv`` passed.
``dead-route`` continued it with ``make route FLOW_THREADS=12``: detailed
routing converged in seven passes (24,928, 3,091, 1,663, 51, 2, 2 and 0
violations) in 92 minutes, against seven passes from 26,469 in
``release-1.0``, and the flow's own timing read -4.2 ps of setup at SS and
+0.4 ps of hold at FF before the ECO stage (``release-1.0``: -2.6 ps and
+1.3 ps).
The ECO stage and the whole sign-off had not run with the new stage
then, so release 1.1's database still holds the 13 points.

``dead-eco`` took ``dead-route``'s routed database on with ``make signoff
FLOW_THREADS=12`` at 694ba0c (the ECO stage's scripts are those of
55f3891): the ECO stage, the final database and GDS, the whole sign-off
and the own checks, in 82 minutes with a peak of 43.0 GB.
Its repair round found 12 nets within the slew margin (9 buffers on 8
nets, 4 cells resized), one span buffer, and 19 setup endpoints (31
cells resized, 26 of them one flavour faster); the reroute of 37 nets
stopped once on DRT-1231 at ``u_bank_xbar``'s
``g_capture[7].captured[26]`` scan enable, and its second attempt
converged in four passes (561, 34, 11, 0) in 17 minutes.
The whole sign-off run ended in

.. code-block:: text

   SIGNOFF FAIL cdeq_slice (not signed off): 27 passed; failed: rtl,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

``rtl`` proved 12,536 of 12,538 registers' next states, every output,
clock, reset and macro input, found no difference in 64 random runs of
20,000 cycles (the two registers left to them are
``u_ahb_if.hrdata[30:31]``), and failed only its ``pending/*`` item, which
asks for the row to go; ``record`` failed only on
``excepted_endpoints`` (5,908 against 6,332 recorded from ``eco-2``),
which the removed flops lower.
Setup at SS read +7.8 ps (func) and +98.5 ps (shift), hold at FF +2.4 ps
in both modes, the worst data slew 0.287 ns at FF, clock slew at TT
41.5 ps, the static drop 2.72% on VDD and 1.93% on VSS.
The own checks passed on its final database: ``make vt-mix`` (3.32% SLVT
and 59.05% RVT of 137,083 logic cells), ``make clock-report`` (``clk``
333.0 ps with 72.3 ps of skew at SS, ``hclk`` 230.0 ps and 12.3 ps),
``make scan-shift`` (8 of 8 chains, 1,653 or 1,654 flops on ``clk``'s
and 486 on ``hclk``'s) and ``make four-state-final`` (14 of 14 outputs).
The pending row went in the next commit, and ``record-dead``
(``signoff run --only constrained,exceptions --record -j 4``, with no
pending row) renewed the four figures of those checks in
``runs/signoff.csv`` from ``dead-eco``'s final database:
``timed_endpoints`` 51,512, ``exceptions`` 16, ``excepted_endpoints``
5,908 and ``max_delays_ns`` 0.889; the other figures are still
``record-1.1``'s.

The clean build ``release-1.2`` (3724f27) carried the stitch stage from
the start, and ``rtl`` passed on its final database and on that of
``release-1.2-eco`` (12,536 of 12,538 registers proved, no difference in
64 random runs, no pending row); the run record "Release 1.2" gives the
rest of those runs.
It passed again, with the same figures, on the final database of
``release-1.3``, the clean build of 63e4b41 (run record "Release 1.3").
