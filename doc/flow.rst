Physical design
===============

The slice is hardened as one flat ASAP7 macro.
Synthesis is done by ORFS, and every later stage is the project's own
OpenROAD script in ``flow/``.
Each stage reads the database of the stage before it and writes its own
under ``build/flow/``.

Running the flow
----------------

The stages are make targets of the top Makefile.
Each target builds the stages that it depends on.

.. table:: Flow targets

   ===================  ======================  =============================================
   target               output                  work
   ===================  ======================  =============================================
   ``synth``            ``synth.v``             ORFS synthesis at the slow corner
   ``floorplan``        ``floorplan.odb``       outline, macros, keep-outs, pins, taps
   ``pdn``              ``pdn.odb``             power grid and its connectivity check
   ``scan``             ``scan.odb``            scan flops in place of plain flops
   ``place``            ``placed.odb``          placement, timing repair, reports, picture
   ``stitch``           ``stitched.odb``        scan chains by location, ``scan_chains.txt``
   ``cts``              ``cts.odb``             gate split, clock tree, repair in its own session
   ``grt``              ``grt.odb``             global route, repair
   ``route``            ``routed.odb``          detailed route, antenna check, fill, extraction
   ``eco``              ``eco.odb``             repair on the routed SPEF in both modes, reroute
   ``final``            ``final/``              final database, DEF, netlist, picture
   ``gds``              ``final/*.gds``         GDS streamed by the platform's KLayout script
   ``check-floorplan``  log only                the placed database against the floorplan
   ===================  ======================  =============================================

``FLOW_THREADS`` (12 by default) is the thread count of every tool run, so
that a run repeats.
``FLOW_OUT`` moves the build folder, and ``VERILOG_FILES`` replaces the file
list of ``design.json``.
A change to any file under ``rtl/`` rebuilds every stage.

``make ci-flow`` runs the same stages in ``build/flow-ci`` with
``FLOW_PLACE_REPAIR=0``, which places without timing and skips timing
repair, and then runs the floorplan check.
``FLOW_PLACE_TIMING_DRIVEN=0`` keeps the timing repair but places without
the placer's timing-driven iterations.
It takes about 30 minutes, against about 105 minutes for the full flow,
most of which is timing-driven placement.

Constraints
-----------

Two SDC files, in ps and fF, describe the modes.
``constraints/cdeq_slice_func.sdc`` is the mission mode and is the one the
flow reads.
``constraints/cdeq_slice_shift.sdc`` is the scan shift mode, with both
clocks at 10 ns and ``scan_en`` and ``test_mode`` held high.
Port budgets count from the mean clock arrival at the registers.
Before the clock tree that is the ideal clock edge.
Once ``::clock_tree_built`` is set, the files make the clocks propagated
and take the budgets from a register clock pin, so the flow must source the
file again after the tree is built.

The two clocks are asynchronous.
Every path between them, and every path from ``rst_n``, is bounded to
889 ps by ``set_max_delay -ignore_clock_latency`` and has no hold check.
In the shift mode ``test_mode`` takes ``rst_n`` past the reset
synchronizers to every register that it clears, so there its input delay
counts from the clock's edge at the port, not from the mean register
arrival, and the whole 889 ps is left to the reset net.

Synthesis
---------

ORFS synthesizes ``design.json``'s files hierarchically, so that every cell
keeps the name of its module instance.
The netlist is mapped at the slow corner to RVT and LVT cells.
SLVT cells are added only by timing repair after placement.
The stock adder map is left out and ABC maps adders with the rest of the
logic.
``DFFHQx4`` is excluded because it has no scan twin.
``AO221``, ``AO222`` and ``AO32`` are excluded too: their five or six
inputs stand 54 nm apart within three M2 tracks, and in the first routing
pass of ``flow-full`` 44% of the M2 end-of-line, keep-out and short
markers sat at their pins (3,338 cells, 1.6 markers each, against 0.12 for
``AO21x1``).

Before the stock script runs, ``flow/synth_canonicalize.tcl`` maps arrays
to registers word by word, so that every register keeps its RTL name, and
keeps the registered copies that the RTL makes.
The RTL registers some signals more than once to share out their fan-out
(the four copies of ``rd_inverse``, the butterfly's slot controls), and the
stock script merges equal registers into one, which then drives every
copy's load.
The hook runs a trial optimization of the coarse cells and of the mapped
gates on a copy of the design, reads which registers it merges, and sets
``keep`` on them and their partners; it repeats until the trial merges no
register.
The list goes to ``synth_kept_registers.txt`` in the platform's report
folder.
The hook also turns Yosys's state-machine recoding off
(``fsm_encoding`` ``none`` on every wire), since it re-encoded
``u_block_ctrl``'s ``engine_state`` one-hot, with two registers without a
name, and ``switch_wait`` could then not be paired with the RTL; and it
keeps the three low bits of ``u_out_stage``'s ``last_beat``.
That register has no reset and every load writes ones into those bits
(every block length is a multiple of 32 samples), so ``opt_dff`` took the
RTL's unknown power-up value as the loaded constant and removed them, and
the registers that they feed differed from the RTL until the first load.
A ``keep`` alone did not hold, because ``opt_dff`` makes a new register
when it adds the load enable; an initial value of zero on the wire stops
the replacement, and the mapped flip-flops carry no initial value.
Both settings came from the comparison with the RTL on a floorplan
database (run record "Comparison with the RTL and memory mapping").
The platform's make runs with one job here, because its rule for
``1_2_yosys.v`` and ``1_2_yosys.sdc`` names two targets for one recipe,
and a parallel make once started two syntheses in the same folder.

Floorplan
---------

The outline was sized at the RTL freeze from the synthesized area of the
cells and macros, as their LEF sizes give it, and is fixed since then.

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \quad
   W = 1.6\,H

The width was rounded up to 0.432 um (sites and M5 tracks) and the height
to two rows (0.54 um), which gave a core of 258.768 x 162.000 um.
A margin of 1.08 um separates the core from the die edge.
The floorplan reports the utilization of each new netlist against that
core.

The data banks stand in the middle of the core in two tiers of four.
Each tier holds two facing pairs.
The left bank of a pair is mirrored (``MY``) so that its pin edge faces the
right bank across a 14.04 um register channel.
The coefficient stores hang from the north corners, the north-west one
mirrored, so that both pin edges face inwards.
Every macro has a 2.16 um keep-out, in which no row and no cell is placed.

.. table:: Pin edges

   =====================================================  ============================
   ports                                                  edge
   =====================================================  ============================
   ``in_*``                                               west, below the store
   ``out_*``                                              east, below the store
   ``clk``, ``rst_n``                                     north, at the middle
   AHB-Lite, ``hresetn``, ``hclk``, status, scan, test    south
   =====================================================  ============================

The pins are placed from the committed pin order ``flow/pin_order.csv``,
which ``flow/pin_order.py`` writes and the integration notes tabulate:
each bus in bit order at a pitch of 0.864 um, on M4 (west and east) and M5
(north and south).
Signals are routed on M2 to M7, and M1 carries only cell pins and rails.
Tap cells are spaced 25 um apart in every row.

Power grid
----------

.. table:: Supply layers

   =====  ==========  ==========  =========  ==============================
   layer  direction   width (um)  pitch      use
   =====  ==========  ==========  =========  ==============================
   M1/M2  horizontal  0.018       0.54 um    rails along the rows
   M5     vertical    0.12        5.4 um     straps (1.08 um over banks)
   M6     horizontal  0.288       5.4 um     straps
   M7     vertical    0.544       5.4 um     straps
   M8     horizontal  1.6         21.6 um    mesh
   M9     vertical    1.6         21.6 um    mesh and supply pins
   =====  ==========  ==========  =========  ==============================

The M7 pitch is kept below the bank width, so that every bank is crossed
by a strap of each net.
Over the banks the M5 straps stand at 1.08 um, and the M6 straps keep the
core pitch, because M6 is the only horizontal layer there that signals can
use.
Each macro joins the grid at its M4 supply pins through M5 straps of its
own.
The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
a cut pitch of 0.114 um, because the default arrays break the via spacing
rules.
``check_power_grid`` is run on VDD and VSS.

Scan
----

Every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of the same strength
and threshold voltage.
Both have only a QN output, so the logic is unchanged and each chain
inverts at every stage.
The flops with an asynchronous clear (``DFFASRHQN``, the reset
synchronizers' first two stages) stay out of the chains.
Until the chains are stitched, SE and SI of every scan flop are on
``scan_en``.
The stage records the clock of every scan flop and marks each
synchronizer's first stage, so that the stitcher forms seven chains on
``clk`` and one on ``hclk`` and ends none on a first stage.

Placement and timing repair
---------------------------

The placement stage loads the slow and fast corners with all three
threshold voltages, reads the mission SDC and runs:

#. ``repair_tie_fanout``, one tie cell for each load
#. ``buffer_ports`` on every input and output, and ``insert_buffer`` beside
   the pin for the inputs that it skips because the SDC holds them
   constant (``scan_en``, ``test_mode``); the scan ports get their buffers
   when the chains are stitched
#. timing-driven global placement at a target density of 0.66 (raised by
   the placer to 0.69, which the padded cells need), with a padding of one
   site on each side of every cell
#. ``repair_design``
#. ``repair_timing -setup`` with a 20 ps margin, judged at the slow corner
#. ``repair_timing -hold`` with a 10 ps margin, judged at the fast corner
#. detailed placement with the same padding, and ``check_placement``

Every later legalization (stitching, the clock tree, global routing, the
ECO) uses the same padding of one site, so that no two cells abut.
It writes ``place.rpt`` (slack, worst paths, area), ``place.txt`` (the
summary figures, with the share of each threshold voltage),
``cell_usage.rpt`` and ``placed.png``.

Scan stitching
--------------

The stitch stage first removes the flip-flops that feed nothing.
Hierarchical synthesis keeps the registers behind module outputs that the
parent leaves open (spare outputs of the address sequencers, the upper
bits of ``u_twiddle_seq``'s position words, the twiddle valid pipeline).
They are harmless until stitched, but a dead flop that drives a scan input
counts as state in the sign-off's comparison with the RTL, which then
fails to pair its neighbours (run record "Comparison with the RTL and
memory mapping").
The stage traces the live cells back from the output ports and the macro
inputs, and removes each dead scan flop with the logic that feeds only
dead cells, taken as a whole group so that no pin is left undriven.
A group that holds the only reader of an input port stays, so that the
port is still read (the AHB FIFO's ``value[30:31]`` behind
``hwdata[30:31]``).
On ``release-1.0``'s placed database this removed 214 flops and 1,389
other cells (partial run ``rtl-dead``).

It then orders the scan flops of each clock along a serpentine of
3 um horizontal stripes, left to right and back, and cuts the order into
seven chains on ``clk`` and one on ``hclk`` of nearly equal length.
A chain that would end on a synchronizer's first stage takes the nearest
plain flop of its own as its last stage instead, since a first stage may
be metastable at the scan-out port.
Each ``scan_in`` port gets a ``BUFx2`` ahead of its first flop, and the
buffer that the netlist has on each ``scan_out`` port takes the chain's
last QN in place of its tie cell.
``scan_en`` and ``test_mode`` are held low by the mission SDC, which hides
their fanout from repair, so the stage releases both before
``repair_design`` buffers them.
The stage writes ``scan_chains.txt``, one header line per chain and the
flops in shift order, and ``stitch.txt`` with the lengths.

Clock tree
----------

The macros' clock pins leave the root net before the tree is built,
because the tree builder gives macros a branch of their own, clocked well
ahead of the registers.
Every clock gate with more than 40 registers is then split into one
``ICGx3`` SLVT gate per cluster of at most 40 nearby registers, found by
halving the register set along its longer side until each part is small
enough, and the gates that are not split become SLVT.
Without the split, the tree builder balanced the free branch against the
engine gate's deep branch with chains of delay buffers, and the enable path
into that gate lost the whole depth of the gated tree, as the run record
"Clock tree trials on the second placement" shows.
The new gates share the enable and test enable of the gate they replace,
and ``repair_design`` buffers those nets.
``clock_tree_synthesis`` then builds both trees from ``BUFx4``, ``BUFx8``
and ``BUFx12`` in SLVT, with a ``BUFx12`` root, sink clustering and clock
wires estimated on M5.
The tree builder adds levels until a last-level buffer drives fewer than
15 leaves, and with its own clusters that left leaves spread over 100 to
135 um behind one buffer and up to 93 ps of slew at TT on their inputs.
Gates are therefore clustered by three within 50 um and free registers by
six within 30 um, which adds a level to each tree.
No LVT tree reached the 350 ps cap in any trial (run record "Clock
insertion delay trials"), so the tree and the gates use SLVT cells.
The tree builder pads each branch with whole delay buffers to the latest
branch's mean arrival and overshot the latest pins by 35 ps, so its delay
buffers are removed, the free branch's top buffer moves beside the clock
port, and the flow's own balancing (below) pads the early branches before
the macros join.
The tree builder can also hang a register straight on an inner net of the
tree: in ``close-3`` it left ``u_main_reset/chain[1]`` on the level-3 net
of ``clkbuf_3_5_0_clk_regs``, whose long wire gave that pin 74.6 ps of
clock slew at TT against 60 ps and the ``clk`` skew 80.5 ps at SS.
After the delay buffers go, every register (not a clock gate, not a
macro) on a net that also feeds tree buffers therefore moves to the
nearest leaf of that net, a buffer whose net feeds registers and no
buffer.
Clock gates stay where the builder put them, since a first version that
moved them too took three gates, with their gated trees, onto a delay
buffer's net or another leaf.
The stage's summary ``cts_tree.txt`` lists every move
(``sink_moved_to_leaf``) and their count; on ``close-4`` two registers
moved, ``u_main_reset/chain[1]`` and ``u_bank_xbar/read_enable_q[7]``.
A macro clock pin loads 25 fF, so two banks on one shared leaf came 90 to
120 ps after that leaf's registers.
Each macro therefore gets a ``BUFx12`` SLVT buffer of its own beside its
clock pin edge, fed from the net of the ungated ``clk`` tree (a net whose
driver has only buffers between it and the port) that brings the macro's
pins nearest the median register arrival at SS.
The feed is chosen from an estimate (the feed's arrival, 40 ps for the
buffer and 0.5 ps per um of distance), corrected for each macro by what the
timer measured, in three rounds, and each macro keeps the feed that
measured nearest.
Only feeds within 60 um are considered, since a feed 157 um away made up
the delay with its wire and left 120 ps of slew on the macro buffer's
input, and whole delay buffers in front of the macro buffer make up the
rest.

The tree builder balances gated against free branches coarsely: at SS,
with estimated parasitics, the ``clk`` registers spread from 323.4 to
413.1 ps on the frozen RTL's placement.
``flow/clock_balance.tcl`` then walks the tree from the root and puts
``BUFx4`` SLVT delay buffers, counted at 26 ps each, in front of the clock input of the highest
tree cell (buffer or clock gate) whose whole subtree is early, until no
sink is more than 70 ps ahead of the latest, while no subtree's latest pin
passes the latest of the tree, in at most six rounds.
On that placement ten delay buffers in three rounds gave 344.3 to
413.1 ps (run ``cts-balance``, run record "Macro clock buffers and clock
balancing").
The SDC is read again with ``::clock_tree_built`` set, so that clocks are
propagated and port budgets follow the tree, and ``scan_en`` is released
so that shift paths get their hold buffers.
Setup and hold are then repaired as in placement, in a session of its own
that reads the tree's database.

Routing
-------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with a
capacity adjustment of 0.5 on M2, 0.35 on M3, none on M6 and 0.25 on the
others.
With 0.25 on M2 and M3 the first detailed-routing pass left 39,045
violations, four fifths of them on M2, while M5 and M7 were barely used
(run record "Frozen RTL to detailed routing").
M6 has no cell pins and is the only horizontal signal layer over a bank,
whose obstructions cover M1 to M4, so it keeps its whole capacity.
With the stock adjustment there, the first routing pass left thousands of
tracks of overflow over the bank columns.
``repair_design`` and setup and hold repair then run again on global-route
parasitics, each followed by incremental global routing.
``repair_design`` there keeps a margin of 30% on slew and 20% on
capacitance, because with 10% the extracted slew of long nets reached
0.397 ns against the limit of 0.32 ns (``flow-close``), and the ECO
stage cannot yet repair slew after routing.
Hold is repaired in the mission mode, then in the shift mode, and then
in the mission mode again, with the constraints read as in the ECO stage
below.
The repaired database is saved as ``grt_timing.odb``, without fill.

The global router gives the clock layers only to clock nets that reach no
register clock pin, and it knows such a pin from its Liberty port.
The tree's leaf nets, about 2,000 of its 2,600 nets, therefore took the
signal layers and ran on M2 and M3, where their resistance and detours
left 74 ps of clock slew at TT against the limit of 60 ps
(``flow-close``).
``flow/grt_guides.tcl`` therefore routes the clock nets of the repaired
database again in a session that loads no Liberty, with the same layers
and adjustments, so that every net that the tree marked as a clock net
gets M4 to M7, and the signal nets keep the timing session's guides.
Routed again there without timing, the signal nets lost the
timing-driven routes of their critical nets, and setup at SS fell from
+14.7 ps at global route to -40.9 ps after detailed routing
(``close-2``).
The script writes ``grt.odb`` with these guides and ``grt_guides.txt``
with the clock guides' length by layer.
In ``close-3`` the clock guides kept only pin access on M2 and M3
(16,849 and 16,868 um), M4 and M5 took 39,594 and 21,989 um, and the
clock slew at TT passed on every pin but one hung on a level-3 net of the
tree.
Detailed routing runs to 64 iterations with a fixed seed.
``FLOW_ROUTE_ITERATIONS`` lowers the last iteration's index, so that
``FLOW_ROUTE_ITERATIONS=0`` stops after the first pass and saves the
database with whatever violations remain.
In ``flow-full``, with fill placed ahead of the router, the first pass
took 32 minutes on twelve threads after five minutes of pin access, and
the router held 43 GB.
Fill and decap cells of all three threshold voltages now go in after
detailed routing, as in the stock flow: they have no signal pins, and the
170,000 fill cells only added to the router's memory.
Every gap gets fill of its neighbours' implant.
The kit's LEFs have no antenna rules, so ``check_antennas`` finds nothing,
and the repair loop after routing stays idle unless it does.
The routed database is written before extraction, which drops the
router's patches, and the stage then reports timing on OpenRCX parasitics.

ECO and finishing
-----------------

The ECO stage times the routed database on the routed stage's SPEF,
repairs slew in a round with a reroute, and then swaps the
threshold-voltage flavour of cells to mend slew and setup without
touching the wires.
Routed wires of some long nets run well beyond what global routing
estimated, so slew is repaired again on the extracted parasitics.
``flow/eco.tcl`` removes the fill, notes every load pin over the slew
limit less 15%, and runs ``repair_design`` with a margin of 15% on slew
and 10% on capacitance.
``repair_design`` places its buffers on estimated wires and can leave one
at the driver's end of a long routed wire, so every noted load that still
lies more than 60 um (Manhattan) from its driver then gets a ``BUFx4f``
halfway between the driver and the loads.
Setup at SS and hold at FF are repaired with a margin of 5 ps only where
the extracted slack is negative, hold in the shift mode as well, and then
the mission mode is checked again.
The shift constraints are read with ``scan_en`` and ``test_mode`` released,
because OpenSTA passes no clock edge through a clock gate whose test
enable is held high and would leave the registers behind every gate
untimed; hold does not depend on the clock period, so the check covers
the shift paths.
New and resized cells are then legalized around locked neighbours, and
the wires of every signal and clock net whose pins changed or moved are
destroyed and given new guides (``eco_repaired.odb``).
``flow/eco_route.tcl`` routes those nets in a session without the timer
and puts the fill back, and ``flow/eco_extract.tcl`` extracts the result
and writes ``eco.txt`` with the slacks before and after.
A session that held both the timer and the router reached 48.9 GB on the
47 GB machine, hence the two sessions.
A detailed route on a routed database can stop on a pin without an access
point (DRT-1231) on a net that the repair did not touch.
A second route in the same session starts from the first one's markers
and can hold them to its last pass, so each attempt is a session of its
own.
An attempt that stops on such a pin, or ends with markers, lists their
nets, and the next attempt starts again from ``eco_swapped.odb`` with
those nets' wires destroyed too, for at most five attempts.
A functional ECO can join the repair round through ``FLOW_ECO_PATCH``, a
script that the round sources before its repair, so that its cells are
legalized and its nets routed with the round's own.
``FLOW_ECO_BALANCE=1`` adds one round of ``clk`` balancing on the
extracted arrivals ahead of the repair, with the clock stage's script;
it is off, since the tree meets its skew without it.
``FLOW_ECO_REPAIR=0`` leaves the round out.

The threshold-voltage swaps need no reroute, because the flavours of a
cell share its footprint, pins and metal and differ only in their
implant layers.
``flow/eco_swap.tcl`` times the database on the routed parasitics in a
session of its own and then swaps, because timing queries after some 650
swaps in one session stopped the timer on a corrupt graph.
It gives the driver of every net over 310 ps of slew at SS, and every cell
of every path with less than 3 ps of setup slack at SS, a faster flavour.
Hold is not mended by swaps: a step that gave a cell of each failing hold
path a slower flavour stopped the timer in its path queries at FF, on the
swapped database and on the routed one alike, so hold rests on the
global-route repair.
Clock cells keep their flavour.
``eco_swaps.txt`` lists every swap, and ``FLOW_ECO_SWAP=0`` leaves the
swaps out.

The reroute's new wires can take a path that the repair had closed back
under zero: in ``release-1.2`` one endpoint went from +6.8 ps in the
repair's own estimate to -1.2 ps at SS on the rerouted database's
extraction.
The stage therefore runs ``flow/eco_swap.tcl`` a second time (trim) on
the rerouted database with its own extraction (``FLOW_SWAP_SPEF``), with
the same rules; a cell that it swapped and that then lies on a hold path
under zero at FF, in the mission or the shift mode, takes its old flavour
back.
Where the trim swaps a cell, ``flow/eco_extract.tcl`` extracts and times
the database again; ``eco_trims.txt`` lists the trim's swaps and
``eco.txt`` counts them as ``vt_trim_swaps``.
On ``release-1.2``'s rerouted database the trim swapped 27 cells, took
none back, and the flow then read +5.7 ps of setup at SS with hold
unchanged at +0.6 ps at FF (a probe outside the flow's build folder, with
the scripts of 799e548).

Before a reroute the route script takes the non-default rule off the
clock nets, because the router held their wires, read back from the
database, to its double spacing against the supply rails and left
thousands of markers that no pass reduced, while sign-off holds such
nets to the LEF's spacing; without the rule a probe routed to no
violation in two passes.
On ``flow-close``'s routed database, with the rule still on, a wider
round (clock balancing, slew, setup and hold repair) added 122 cells and
rerouted 241 nets, and its reroute did not converge: 843 spacing markers
on M1 and 1,445 on M2 stayed after the second pass.
Without the rule, the round on ``release-1.0``'s routed database
(``eco-1``) rerouted 50 nets to no violation in six passes, in a session
of 18 minutes that peaked at 42.9 GB (run record "ECO repair round on
the release database").
The final stage writes ``final/cdeq_slice.odb``, its DEF and its netlist
without fill.
``make gds`` streams the DEF through the platform's KLayout script with
the cell layouts of all three threshold voltages.
The fake macros have no layout, so ``GDS_ALLOW_EMPTY`` lets them stand
empty.

``make views`` writes the hand-off views from the final database into
``views`` in the build folder: the GDS and the netlist as the flow wrote
them, the SDC of both modes, an abstract LEF, and a SPEF and a timing model
for each of the SS, TT and FF corners, each corner in an OpenROAD session
of its own, because with several corners loaded the fast model takes the
slow clock-to-output.
The models are written from a copy of the functional SDC without
``set_driving_cell``, since the top drives the ports and a model would
otherwise count the driving cell's delay into every arc.
The model writes the supplies as plain inputs, so the copy that the views
hold gives them as power and ground pins at the corner's voltage.
The platform's OpenRCX rules hold a single model and no corner, so the slow
session extracts once and the three SPEF files hold the same parasitics,
as a note beside them says.
``write_abstract_lef -bloat_occupied_layers`` obstructs every layer that it
finds over the whole die, implants and M9 included, which covers the
supply pins; the LEF keeps the obstructions on M1 to M8 only, M8 because
its straps belong to the grid and are no pins.

``make check-views`` reads the LEF, the three models and the netlist, and
checks that every port has the same name, direction and width in each,
that the LEF's pins stand where ``flow/pin_order.csv`` puts them, and that
every data port has its setup and hold arcs, or its clock-to-output arc,
to its clock at every corner.
It also checks that every output's clock-to-output delay falls from the SS
model to the TT model to the FF model, which a model written with several
corners loaded breaks.
The clocks, ``rst_n``, the test controls and the AHB-Lite inputs that the
slice does not read are listed in the check with the reason they have no
arc.
``make check-views-test`` takes one pin out of a copy of the LEF, and puts
the SS model in place of the FF model in another copy, and expects the
check to fail on each.

Power sources
-------------

The DSP top places its supply pads on a 50 um pitch.
``flow/power_sources.tcl`` reads the power grid and writes
``signoff/power_sources.toml``, which feeds each rail at points 50 um
apart along every M9 strap of that rail, centred on the strap.
Sign-off adds 1.5 mW for each data bank and 2.5 mW for each coefficient
store, whose views carry no power.

Floorplan check
---------------

``make check-floorplan`` holds the placed database to the targets above.

.. table:: Floorplan checks

   ===================  ==============================================================
   check                rule
   ===================  ==============================================================
   utilization          starting utilization within 1% of 52%
   aspect               core aspect within 0.02 of 1.6
   placed_utilization   at most 70% after placement
   macro_inside         every macro fixed inside the core
   store_corner         north-west store ``MY``, north-east store ``R0``
   bank_tiers           two tiers of four banks
   bank_pair            ``MY`` bank, 14.04 um channel, ``R0`` bank
   keep_out             no cell within 2.16 um of a macro
   pin_side             every signal pin on its edge
   scan_replaced        no plain flop besides the reset synchronizers
   scan_clocks          scan flops on ``clk`` and ``hclk`` only
   chain_count          seven chains on ``clk``, one on ``hclk``, eight ``scan_in``
   chain_N              once stitched: one clock, no first stage at the end
   routing_layers       signals on M2 to M7
   signal_pin_layers    no signal pin above M7
   supply_pin_layers    supply pins on M9 only
   ===================  ==============================================================

The check prints one line per item and a closing count, and exits with 1
when an item fails.
``FLOW_CHECK_DB`` names another database to check.

Threshold-voltage mix
---------------------

``make vt-mix`` counts the standard cells of the final database by the
threshold voltage in the master name (``_R``, ``_L`` or ``_SL``).
Two counts are kept.
The first holds every standard-cell instance, with taps, fill, decap and
tie cells.
The second leaves out the cells without logic (LEF classes ``CORE
WELLTAP``, ``CORE SPACER``, ``CORE ANTENNACELL`` and ``ENDCAP``) and keeps
the tie cells.
Macros are in neither, and both counts must meet both limits.

.. table:: Threshold-voltage limits

   =======  ==============
   flavour  share of cells
   =======  ==============
   SLVT     at most 35%
   RVT      at least 30%
   LVT      no limit
   =======  ==============

A standard cell of any other flavour fails the check.
The counts and shares are written to ``reports/vt_mix.txt`` under
``FLOW_OUT``, and the script exits with 1 when a limit is missed.

Clock insertion delay and skew
------------------------------

``make clock-report`` times the clock tree of the final database at SS, TT
and FF, each corner in an OpenROAD session of its own, since several
corners in one session mix their latencies.
A session reads the corner's Liberty for the three flavours, the macros'
typical Liberty and the mission SDC with ``::clock_tree_built`` set, so
both clocks are propagated and carry the SDC's derates.
A routed database is extracted with OpenRCX and the platform's rules.
A placed one has its wires estimated from placement.

The sinks are the clock pins of every flop and every macro clock pin
(``rclk`` and ``wclk`` of each bank, ``clk`` of each store).
Clock-gate cells are not sinks.
The clock network is traced back from the sinks, and every driver in it
must carry parasitics.
The arrival of the rising clock edge at each sink is measured from the
clock port with the late derate.
The insertion delay of a clock is its latest arrival, and the skew is the
latest minus the earliest arrival over its sinks.

.. table:: Clock tree limits, each clock at each corner

   ===============  ======
   figure           limit
   ===============  ======
   insertion delay  350 ps
   skew             80 ps
   ===============  ======

The check also fails when a sink has no arrival or more than one clock, a
clock has no sink, a macro has no clock pin or a clock net driver has no
parasitics.
Each corner writes ``reports/clock_<corner>.txt`` with the pin counts,
the figures, the five latest and five earliest pins of each clock and the
verdicts.
The target fails if any corner fails.

Scan shift simulation
---------------------

``tests/scan_shift/run.sh`` simulates the shift mode of a gate netlist in
Icarus Verilog and checks every chain from its ``scan_in`` port to its
``scan_out`` port.
It takes the netlist and the chain list that the stitch stage writes next
to its database (``scan_chains.txt``).

.. code-block:: sh

   tests/scan_shift/run.sh build/flow/final/cdeq_slice.v build/flow/scan_chains.txt

The chain list is first held to the netlist.
It must hold chains 0 to 7 in order, each on its own ``scan_in`` and
``scan_out`` bit and on ``clk`` or ``hclk``, with a header length equal to
the flops listed under it.
Every scan flop of the netlist must be listed exactly once.

The testbench holds ``scan_en``, ``test_mode``, ``rst_n`` and ``hresetn``
high, runs both clocks at 100 MHz and shifts each chain on its listed clock.
For a chain of listed length L it drives:

#. L + 16 zeros, which flush the chain
#. a single one, the marker
#. L + 16 bits of a PRBS31 sequence, seeded differently for each chain
#. zeros until the last sequence bit has left the chain

After every edge from the end of the flush, ``scan_out[N]`` must equal the
bit taken L - 1 edges earlier, inverted when L is odd, since each ``SDFH``
stage inverts.
The edges from the marker to its arrival at ``scan_out[N]`` give the
observed length, which must equal L.
A chain fails on a mismatch, on an X or Z at ``scan_out[N]`` after the
flush, or when the marker never arrives.
The script prints one line per chain and exits with 1 on any failure, a
missing file, a malformed chain list, a compile error or a time-out
(``TIMEOUT``, 2,400 s by default).
Its outputs go to ``build/scan_shift``, or to ``BUILD_DIR``.

The cells are the kit's Verilog models, which exist for R cells only, so an
L or SL cell is simulated as the R cell of the same name.
The macros use their models in ``models/``.
The kit models switch in zero time, and a flop behind a clock gate or
clock buffer would then take its neighbour's new value on the same edge.
Each ``SDFH`` is therefore wrapped in ``delayed_scan_flop``, which delays
QN by 20 ps.

.. table:: Scan shift on the stitched test database

   =====  =====  ======  ========  =========  ==========  ======
   chain  clock  length  observed  inversion  mismatches  result
   =====  =====  ======  ========  =========  ==========  ======
   0      clk    1,681   1,681     odd        0           pass
   1      clk    1,682   1,682     even       0           pass
   2      clk    1,682   1,682     even       0           pass
   3      clk    1,682   1,682     even       0           pass
   4      clk    1,682   1,682     even       0           pass
   5      clk    1,682   1,682     even       0           pass
   6      clk    1,682   1,682     even       0           pass
   7      hclk   487     487       odd        0           pass
   =====  =====  ======  ========  =========  ==========  ======

The run takes about 21 minutes on one thread, of which compilation is
about 50 s.
Most of the time is spent in the last two phases, when random data in the
chains toggles the whole datapath at every edge.
The simulation has not yet been run on the final netlist, which carries
the clock tree.

Results
-------

The figures are those of ``release-1.3``, ``make signoff`` from a clean
checkout of 63e4b41 on twelve threads; the run record "Release 1.3" gives
the time and peak memory of each stage.
Slacks are the flow's own, at SS for setup and FF for hold in the mission
mode, with 5% OCV and the specification's clock uncertainty.

.. table:: Flow figures of release-1.3

   ==============================  ==================================
   figure                          value
   ==============================  ==================================
   cells after synthesis           130,522 (with the ten macros)
   cell area after synthesis       16,920.4 um2 (macros 5,056.1 um2)
   core                            258.768 x 162.000 um
   die                             260.928 x 164.160 um
   placement: WNS, hold            +20.1 ps, +10.0 ps
   clock tree: WNS, hold           +19.9 ps, +10.0 ps
   global route: WNS, hold         -24.4 ps, +3.7 ps, no overflow
   detailed route: WNS, hold       -32.4 ps, -2.8 ps, no violation
   ECO stage                       +3.1 ps, +5.0 ps (shift +5.0 ps;
                                   19 trim swaps)
   cells after routing             131,712 (fill, taps, caps aside)
   cell area after routing         18,378.2 um2
   RVT, LVT, SLVT                  57.3%, 39.1%, 3.5%
   wire                            914,967 um, 1,338,976 vias
   ==============================  ==================================

The wire length and via count are the sign-off's reading of the final
database; the rest is from the flow's stage summaries.
The sign-off read +3.1 ps of setup at SS and +4.6 ps of hold at FF on
``release-1.3``'s final database, and 18,622.2 um2 of cells in its own
count (137,290 cells); the two counts were not reconciled.
The global-route repair does not repeat from run to run on twelve
threads (-24.9 ps in ``release-1.2`` from the same clock-stage database),
so the slacks after it differ by some picoseconds from run to run; the
run record "Release 1.3" shows where the spread arises.
``release-1.2``'s figures are in the run record "Release 1.2".
``release-1.0``'s figures, the build of d9fbe95 without the ECO repair
round and the dead-flop removal, are in the run record "Release 1.0".
