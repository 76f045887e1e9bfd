=========================================
Beechwood-CDEQ slice specification
=========================================

Function
========

The slice ``cdeq_slice`` is an overlap-save chromatic-dispersion equalizer.
It takes one block of N complex samples, transforms it with a mixed-radix
FFT, multiplies every bin by a filter coefficient, transforms the result
back, drops the first V outputs (the overlap) and returns the other N - V.
N is one of nine lengths, chosen per block by its tag.
The slice is hardened as one flat macro on ASAP7 and runs at 1.125 GHz.

A DSP carries 512 slices, 256 per polarization.
A distributor hands each slice whole blocks in turn, and a collector takes
the kept samples.
The top clock-gates any slice that a lower baud rate leaves idle, so every
state of the slice holds through a stopped main clock.

Lengths and radices
===================

Every length is factored so that its last two forward passes are radix 4.
The length code is the value of ``in_len``.

.. table:: Lengths

   ====  =====  ================  ======  ===========================
   code  N      forward radices   passes  cycles per direction
   ====  =====  ================  ======  ===========================
   0     256    4 4 4 4           4       256
   1     320    4 5 4 4           4       304
   2     384    4 3 2 4 4         5       608
   3     480    2 3 5 4 4         5       736
   4     512    4 2 4 4 4         5       768
   5     640    4 5 2 4 4         5       928
   6     768    4 3 4 4 4         5       1,024
   7     960    4 3 5 4 4         5       1,232
   8     1,024  4 4 4 4 4         5       1,280
   ====  =====  ================  ======  ===========================

Codes 9 to 15 are invalid (see the interface specification, section Stream rules).

Number formats
==============

Samples inside the slice are complex with 16-bit signed I and Q.
A stored sample is 32 bits with I in bits 15:0 and Q in bits 31:16.
Coefficients and twiddles are Q1.11: a 12-bit signed integer c stands for
c / 2048.
Inside the twiddle generator a twiddle is carried as a 13-bit signed pair
so that the exact values +1 and +j (2048) can be held.

The rounding operator used at every rounding point is written
``R(v, s, w)``: v is an integer, s a right shift (s >= 0) and w the result
width.
Let q = floor(v / 2^s) and r = v - q * 2^s.
If s > 0 and (r > 2^(s-1), or r = 2^(s-1) and q is odd), q is increased by 1
(round half to even).
The result is q saturated to the range -2^(w-1) to 2^(w-1) - 1.

Input widening
   Each 8-bit input component x becomes x * 256 (16-bit).

Output rounding
   Each 16-bit component x becomes R(x, oshift, 10), where oshift is the
   block's output shift.

Transform
=========

Positions and digits
--------------------

A block is held at positions p = 0 to N - 1.
With forward radices r_1 ... r_P, a position is written in mixed radix as
p = a_1 * (N / r_1) + a_2 * (N / (r_1 r_2)) + ... + a_P, with
0 <= a_i < r_i.
The storage digits are the same digits counted from the least
significant: d_0 = a_P (radix 4), d_1 = a_(P-1) (radix 4), d_2 = a_(P-2)
and so on.
The weight of storage digit t is w_t: w_0 = 1, w_1 = 4, w_2 = 16 and
w_(t+1) = w_t * r(d_t).
Input sample n is written to position n, and output sample n is read from
position n.

Passes
------

A block is transformed by 2P passes, numbered k = 0 to 2P - 1.
Forward pass k works on storage digit t = P - 1 - k.
Inverse pass k works on storage digit t = k - P.
Forward pass P - 1 (on d_0) is the filter pass.

A pass on digit t of radix r has N / r butterflies.
Butterfly b has the base position p0(b) = h * w_t * r + j, where
j = b mod w_t and h = floor(b / w_t).
Its operands are the positions p_m = p0(b) + m * w_t for m = 0 to r - 1,
and its results are written back in place to the same positions.
Butterflies are issued in increasing b, one per cycle.

Its twiddle exponent is e(b) = j * N / (w_t * r).
The twiddle of operand m is T_m = W^(m * e(b)) with W = exp(-2 pi i / N),
formed as described in `Twiddles`_.
For t = 0, j is always 0 and every twiddle is exactly 1.

Forward pass (k < P)
   y = DFT_r(x) over the r operands, then each result m is multiplied by
   T_m (the filter pass multiplies by the filter coefficients instead),
   then rounded.

Inverse pass (k >= P)
   Each operand m is first multiplied by conj(T_m), then
   y = IDFT_r over the r products (the conjugate kernel, without 1/r),
   then rounded.

After the forward passes, position p holds bin k(p) of the spectrum, with
k(p) = a_1 + r_1 a_2 + r_1 r_2 a_3 + ... (digit reversal).
The inverse passes take the same positions in reverse digit order, so the
block returns in natural order.
The inverse places the twiddle ahead of its butterfly, which is the
transpose of the forward algorithm (see the design review, finding CD-14).

Butterfly arithmetic
--------------------

Every butterfly output carries 11 more fraction bits than its input.
The radix-2 and radix-4 kernels are sums and differences scaled by 2048.
The radix-3 and radix-5 kernels use the 12-bit constants below, which the
RTL builds from shifts and adds.

.. table:: Butterfly constants

   ========  ===============  =====
   name      value            Q1.11
   ========  ===============  =====
   K3        sin(2 pi / 3)    1774
   C1        cos(2 pi / 5)    633
   C2        cos(4 pi / 5)    -1657
   S1        sin(2 pi / 5)    1948
   S2        sin(4 pi / 5)    1204
   ========  ===============  =====

For complex inputs x_0 ... x_(r-1), with -j (a + jb) = b - ja, the forward
kernels are:

* radix 2: y_0 = 2048 (x_0 + x_1), y_1 = 2048 (x_0 - x_1)
* radix 4: y_0 = 2048 (x_0 + x_1 + x_2 + x_3),
  y_1 = 2048 (x_0 - j x_1 - x_2 + j x_3),
  y_2 = 2048 (x_0 - x_1 + x_2 - x_3),
  y_3 = 2048 (x_0 + j x_1 - x_2 - j x_3)
* radix 3: with t = x_1 + x_2 and d = x_1 - x_2,
  y_0 = 2048 (x_0 + t),
  y_1 = 2048 x_0 - 1024 t - j K3 d,
  y_2 = 2048 x_0 - 1024 t + j K3 d
* radix 5: with t1 = x_1 + x_4, t2 = x_2 + x_3, d1 = x_1 - x_4 and
  d2 = x_2 - x_3,
  y_0 = 2048 (x_0 + t1 + t2),
  y_1 = 2048 x_0 + C1 t1 + C2 t2 - j (S1 d1 + S2 d2),
  y_4 = 2048 x_0 + C1 t1 + C2 t2 + j (S1 d1 + S2 d2),
  y_2 = 2048 x_0 + C2 t1 + C1 t2 - j (S2 d1 - S1 d2),
  y_3 = 2048 x_0 + C2 t1 + C1 t2 + j (S2 d1 - S1 d2)

The inverse kernel is the forward kernel with its outputs renumbered:
inverse output m is forward output (r - m) mod r.
Each operation is exact integer arithmetic, and nothing is rounded inside
a kernel.

Pass arithmetic and rounding
----------------------------

Forward pass:
   v_m = y_m * T_m (complex, exact), and the stored result is
   R(Re v_m, 22 + s, 16) and R(Im v_m, 22 + s, 16).

Inverse pass:
   u_m = x_m * conj(T_m) (exact), y = IDFT_r(u), and the stored result is
   R(Re y_m, 22 + s, 16) and R(Im y_m, 22 + s, 16).

s is the pass shift of pass k (0 to 7) from the block's set.
T_m is a 13-bit Q1.11 pair, so every value before rounding has 22 fraction
bits in both directions, and each pass rounds exactly once.
The largest intermediate magnitude is below 2^41, so 44-bit signed
arithmetic is exact.

Twiddles
--------

The coefficient store holds the base twiddles S[w] = W^w for
1 <= w < N/4 (see `Coefficient word`_).
The twiddles of a butterfly with exponent e are formed as follows.

1. e is split into a quadrant q = floor(e / (N/4)) and a remainder
   w = e mod (N/4).
2. For each m, if m * e is a multiple of N/4, T_m is exact:
   T_m = 2048 * (-j)^(m e / (N/4) mod 4), that is (2048, 0), (0, -2048),
   (-2048, 0) or (0, 2048).
   Such a twiddle never uses a stored value.
3. Otherwise T_1 = (-j)^q * S[w], where (-j)(a + jb) = b - ja, carried at
   13 bits.
4. T_2 = P(T_1, T_1), T_3 = P(T_2, T_1) and T_4 = P(T_2, T_2), each
   taken only where step 2 does not make it exact.
   P(a, b) is the complex product with both parts rounded by
   R(., 11, 12).
   Where T_2 is exact, its exact 13-bit value is used in T_3 and T_4.
5. An inverse pass uses conj(T_m), negated at 13 bits, so that the
   conjugate of a stored -2048 is +2048.

In the filter pass T_m is replaced by the filter coefficient of position
p_m, that is slot m of coefficient word b (12 bits, sign-extended, never
conjugated).
Every other pass with twiddles reads one coefficient word (word w) per
butterfly.

Coefficient word
----------------

A coefficient store has 256 words of 128 bits and holds one set's N filter
coefficients and N/4 base twiddles in words 0 to N/4 - 1.
Slot s of a word (s = 0 to 4) is bits 24s + 23 to 24s, with I in the low
12 bits and Q in the high 12 bits.
Slots 0 to 3 of word b are the filter coefficients of butterfly b of the
filter pass, and slot 4 of word w is the base twiddle
S[w] = (R(2048 cos(2 pi w / N), 0, 12), R(-2048 sin(2 pi w / N), 0, 12))
for 1 <= w < N/4, with the cosine and sine rounded half to even before
saturation.
Slot 4 of word 0 is unused and the top eight bits are zero.

Filter coefficients and bins
----------------------------

Slot s of coefficient word b holds the coefficient applied at position
4b + s, which holds spectrum bin k(4b + s).
A host that wants the response H[k] at bin k writes H[k(4b + s)] into slot
s of word b.
The reference model's ``pack_set`` does this packing.

Accuracy
--------

The reference model's transform is compared with a floating-point DFT at
every length.
The bound that the model tests hold is given in the model's documentation
and in the test output of ``make model``.

Bank map
========

Eight data banks of 128 words of 64 bits hold two blocks.
A bank word holds two adjacent samples: half 0 (bits 31:0) holds position
2m and half 1 (bits 63:32) holds position 2m + 1.

For position p with storage digits d_0, d_1, d_2, ...:

* half = bit 0 of d_0, and u = bit 1 of d_0
* bank = (u + 2 d_1 + d_2 + d_3 + ...) mod 8
* word = floor(p / 16), the number formed by d_2 and above
* bank address = buffer * 64 + word

Each bank holds exactly N/16 words of a block.
A pass on d_0 reads two words in adjacent banks (both halves), a pass on
d_1 four banks two apart, and a pass on any higher digit r consecutive
banks (one half each).
An input or output beat of four samples (positions 4q to 4q + 3) is two
whole words: positions 4q and 4q + 1 in the bank of u = 0, and 4q + 2 and
4q + 3 in the next bank.
The reference model checks, for every length, pass, butterfly and beat,
that no two operands share a bank unless they share a word.

Block schedule
==============

A block is written into one buffer by the input stage, transformed there,
and read out of it by the output stage.
The two buffers alternate.

Pass timing
-----------

A pass issues one butterfly per cycle for N/r cycles.
The pipeline from bank read to bank write is 14 cycles, and the next pass
starts 16 cycles after the last butterfly of the previous pass was
issued, so that it reads only data that has been written.
The transform of a block therefore takes the sum over its 2P passes of
(N/r + 16) cycles.

.. table:: Block period

   =====  ===================  =======================
   N      transform (cycles)   drain plus refill beats
   =====  ===================  =======================
   256    640                  at most 128
   320    736                  at most 160
   384    1,376                at most 192
   480    1,632                at most 240
   512    1,696                at most 256
   640    2,016                at most 320
   768    2,208                at most 384
   960    2,624                at most 480
   1,024  2,720                at most 512
   =====  ===================  =======================

The sustained block period is at most the transform time in the table
plus 30 cycles (2,750 cycles at 1,024 points), within the required 2,800.

Streams and bank ports
----------------------

The engine has the bank ports first.
The input stage writes each beat as two words and the output stage reads
each beat as two words, each word on its own in a cycle in which its
bank's port is free.
A pass on d_1 holds every other bank, so a beat's two words then move in
different cycles.
The drain of a buffer (at most N/4 beats) is followed by its refill (N/4
beats), and the refill starts only when every word of the drain has been
read.
The reference model checks that drain and refill fit in one block period
at every length with the engine's port use.

Datapath pipeline
-----------------

Cycle 0 is the cycle in which a butterfly's operand descriptors leave the
read address generator.

.. table:: Pipeline

   ======  =====================================================
   edge    event
   ======  =====================================================
   1       bank read address captured by the macro
   2       read data captured in the register beside each bank
   3       read crossbar output, operands x_m registered
   3-7     unit A: butterfly (forward) or multiplier (inverse)
   7-11    unit B: multiplier (forward) or butterfly (inverse)
   12      rounding and saturation registered
   13      write crossbar, write registers beside each bank
   14      write captured by the macro
   ======  =====================================================

The twiddle generator has its own copy of the address sequence.
It starts each forward pass together with the data and each inverse pass
four cycles ahead of it, and delivers T_m seven cycles after its own
start, at the input of the multiplier.
A third copy of the sequence, 12 cycles behind the data, gives the write
addresses.

Configuration and the switch
============================

A set is the length table (overlap V and output shift of each length),
the pass shifts of each length, the set length, and one coefficient store.
The slice holds two sets, an active one and a shadow one.
The AHB-Lite port writes only the shadow set.

A block starts its forward transform when the engine is free.
If its tag has ``in_switch`` set, it waits there until the shadow set is
ready, then makes the shadow set active, which clears the ready mark.
The block then latches its N (from its tag), its set, and that set's
overlap, output shift and pass shifts for its length.
The drain of the block uses the latched copy.
A block whose tag length differs from its set's length sets the sticky
error flag ``err_len`` and is processed as its tag says.
A SET_LENGTH above 8 matches no block, so every block on that set sets
``err_len``.
A block whose overlap V is N or more sets ``err_overlap`` and is drained
as if V were N - 4.

The fabric ends a set by writing COMMIT, last and through the same FIFO
as the set's writes.
When the commit leaves the FIFO and every earlier write has landed, the
shadow set is marked ready.
From the acceptance of a commit until the swap is seen in the fabric
domain, writes to the shadow set and further commits end with an ERROR
response, so a block always uses exactly the committed set.

Clocks and resets
=================

.. table:: Clocks

   ======  ===========  ========  ========  =================
   clock   frequency    period    setup     hold uncertainty
   ======  ===========  ========  ========  =================
   clk     1.125 GHz    888.9 ps  27 ps     8 ps
   hclk    400 MHz      2.5 ns    75 ps     8 ps
   ======  ===========  ========  ========  =================

The two clocks are asynchronous.
In the shift mode both run at 100 MHz.
Every register has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset.
Only the reset synchronizers use flops with an asynchronous clear.

Main reset
   ``rst_n`` clears a two-flop synchronizer asynchronously, and its output
   passes through two more ``clk`` flops before any logic or port uses it.
   The main logic therefore enters and leaves reset on ``clk`` edges, all
   on the same edge.
   It enters reset at the third ``clk`` edge after ``rst_n`` falls at the
   latest, and a pulse of any width is remembered by the synchronizer
   until ``clk`` runs.
   ``in_ready`` and ``out_valid`` are low from that edge until the reset
   ends.
   A beat that transfers between ``rst_n`` falling and that edge belongs
   to a block that the reset discards.

Fabric reset
   ``hresetn`` is synchronous to ``hclk`` and is used directly by the
   ``hclk`` logic, so a transfer in the first cycle after it is seen.
   It reaches the main domain only as the crossing handshake's request
   (``xreq``), which holds the main end of the crossings in reset, and as
   the configuration reset.

Main reset on the ``hclk`` side
   ``rst_n`` is captured on the ``hclk`` side by its own synchronizer with
   an asynchronous clear, so a short pulse on a gated slice is not missed.
   Its output passes through two more ``hclk`` flops, so every ``hclk``
   register sees one synchronous view of the fall of ``rst_n``.

Configuration reset
   The ``hclk`` end samples ``rst_n`` through a two-flop synchronizer and
   delays ``hresetn`` through two flops, so both views lag the ports by
   two ``hclk`` edges, for both edges of both resets.
   An ``hclk`` register is low while both views are low.
   The main domain takes that register through a two-flop synchronizer,
   and the configuration registers (both sets' tables and set lengths,
   and the set select) are reset while it is low.
   Lone resets of the two domains therefore keep the configuration in
   either order and at any spacing, as long as they do not overlap at the
   ports.
   Edges of the two resets closer together than a flip-flop's sampling
   window (tens of picoseconds) may be taken either way.
   The power-on reset that the integration notes give (section Resets and
   power-on) resets the configuration, and whether a shorter overlap of
   the two resets does so is free.

A reset of one domain alone resets both ends of every crossing and clears
the ready mark, and the other domain goes on.
The main end's return toggles (read data and error events) keep their
value through its own reset and are cleared during the crossing handshake,
while the fabric end holds its edge detectors clear, so a reset never sets
an error flag or ends a read with OKAY.
While ``rst_n`` is in effect, blocks in flight are lost.
While ``hresetn`` is in effect, the main domain keeps processing blocks
with the sets it holds.
The coefficient stores keep their contents through any reset.

After a lone ``rst_n``, AHB accesses to main-domain state end with ERROR
from the fall of STATUS.main_ready, at the third ``hclk`` edge after
``rst_n`` falls at the latest, until the main end reports its reset done.
A lone ``rst_n`` that falls while ``main_ready`` is high can lose writes
that had an OKAY response and were still in the FIFO, or that were
accepted before ``main_ready`` fell.
It therefore sets the sticky flag ``set_broken``, and commits end with
ERROR until the fabric clears the flag.
The fabric must then write the whole shadow set again.
After a lone ``rst_n`` that falls while ``main_ready`` is low, every
main-domain access has ended with ERROR and the FIFO has been reset, so
no accepted write can be waiting and ``set_broken`` may stay clear.

Clock request
   ``status_clk_req`` asks the top to run ``clk``.
   It is high while the write FIFO holds an entry or a main-domain read is
   pending, and during a reset until the main end of the crossings reports
   that its reset is done.
   It rises at the first ``hclk`` edge that samples ``hresetn`` low, and
   at the third ``hclk`` edge after ``rst_n`` falls at the latest.

In the test mode (``test_mode`` = 1) every synchronizer output is replaced
by its reset port, so that scan controls reset.
The fabric end then raises ``xreq`` at the first ``hclk`` edge of a lone
``rst_n`` and clears its edge detectors at the second, and the main end
clears its return toggles from the second ``clk`` edge of the reset on.

Test and power
==============

Scan uses mux-D flops (``SDFH*``) in eight chains, seven on ``clk`` and
one on ``hclk``, so no chain changes clock.
No chain ends on the first stage of a synchronizer.
Every register group with an enable is clock-gated through
``clock_gate``, whose test enable is ``scan_en``.
The engine, the twiddle generator and the address generators stop while
no block is in transform.

Power uses M1 and M2 rails, M5 and M6 straps, vertical M7 straps, and an
M8 and M9 mesh whose M9 straps are the block's supply pins.
Signals use M1 to M7.
The integration notes give the pad pitch at which the M9 straps are fed
and the share of the static drop that is left to the top.

.. table:: Physical targets

   =================================  ===========================================
   target                             limit
   =================================  ===========================================
   clock insertion delay              350 ps to every flop and macro clock pin
   clock skew                         80 ps over those pins, for each clock
   SLVT cells                         at most 35% of standard cells
   RVT cells                          at least 30% of standard cells
   static IR drop                     3% of the supply on each rail
   =================================  ===========================================

The clock targets hold at SS, TT and FF, and the Vt mix holds on the final
routed database with slack clean at both corners.

The clock tree and the clock gates use SLVT cells.
The plan budgeted an LVT tree at 300 ps, but the first routed build
measured 394.3 ps at SS for the LVT tree of the 131,000-cell slice, and no
LVT tree in the trials came under 387.9 ps with estimated wires.
The SLVT tree, with the gates split at 40 registers and the early
branches padded by the flow, estimated at 339.0 ps and 54.6 ps of skew
at SS.
The clock cells are a small share of the cells, so the SLVT limit keeps
its margin.

Floorplan
=========

The outline is a rectangle of aspect 1.6:1, long east-west, at 52%
starting utilization with the macros counted.
The data flow runs west to east, and the bank cluster is its hub.
The eight banks stand in two tiers of four, as facing pairs whose pin
edges face a register channel holding the read capture and write
registers.
The coefficient stores stand in the north-west (mirrored) and north-east
corners with their pins facing the twiddle generator.
Input pins are on the west edge, output pins on the east edge, and the
AHB-Lite, status, test and ``hclk`` pins on the south edge.
``clk`` and ``rst_n`` enter at the middle of the north edge, nearest the
bank cluster.

The outline is derived from the synthesized area in the floorplan
section of the integration notes.

Size
====

The sizing parameter is the engine count, which is 1.
Two engines would need two coefficient words a cycle in the filter pass,
which one single-port store cannot give, so one engine is also the most
that the memories allow, and the RTL has no engine-count parameter.

The plan estimated about 50,000 cells.
The first synthesis of the full slice gave 127,687 cells (113,787 without
buffers and ties) and 16,558 um2 of standard cells, so the planned size is
corrected to 128,000 cells.
The synthesis of the frozen RTL gives 127,230 cells.
Once synthesis keeps the registered copies that the RTL makes and leaves
out the five- and six-input AO cells, which the router could not reach,
it gives 130,294 cells and 16,813 um2.
The synthesis of the release run ``release-1.0``, which also keeps the
RTL's state encoding and the constant bits of ``u_out_stage``'s
``last_beat`` (see the flow document, "Synthesis"), gives 130,522 cells
and 21,873.7 um2 with the macros' Liberty area, 16,920.4 um2 without;
those of ``release-1.2`` and ``release-1.3`` give the same count and area
in every unit, from the same synthesis statistics, byte for byte.
The engine's arithmetic carries full width through both units in both
directions (30-bit operands, 44-bit products), which the estimate left
out: the multipliers, the butterfly and the twiddle generator hold about
67,500 of the cells.
The sign-off limit of 100,000 planned cells allows 150,000 synthesized
logic cells, so the corrected size is within it.

The table gives each unit of the top level with its submodules, from the
synthesis statistics of ``release-1.3``; a macro counts as one cell with
its Liberty area, and the top's own row is what the top holds outside its
units.

.. table:: Cells and area by unit after synthesis (release-1.3); generated by flow/unit_table.py

   ======================  ===========  ======  =======  ==========  =============
   unit                    module       copies  cells    area (um2)  share of area
   ======================  ===========  ======  =======  ==========  =============
   u_butterfly             butterfly    1       36,279   4,915.6     22.5%
   u_post_mult             post_mult    1       38,747   4,915.6     22.5%
   u_twiddle_gen           twiddle_gen  1       20,147   2,618.1     12.0%
   gen_bank[*].u_bank_ram  bank_ram     8       8        2,201.5     10.1%
   u_coef_ram0             coef_ram     1       1        1,375.9     6.3%
   u_coef_ram1             coef_ram     1       1        1,375.9     6.3%
   u_bank_xbar             bank_xbar    1       10,935   1,375.4     6.3%
   u_cfg_regs              cfg_regs     1       4,571    639.8       2.9%
   u_out_stage             out_stage    1       4,632    630.3       2.9%
   u_round_sat             round_sat    1       3,542    384.4       1.8%
   u_ahb_if                ahb_if       1       1,665    251.5       1.1%
   u_in_stage              in_stage     1       1,689    246.0       1.1%
   u_read_seq              addr_gen     1       1,786    218.0       1.0%
   u_twiddle_seq           addr_gen     1       1,786    218.0       1.0%
   u_write_seq             addr_gen     1       1,786    218.0       1.0%
   u_block_ctrl            block_ctrl   1       822      103.2       0.5%
   u_main_reset            reset_sync   1       10       1.7         0.0%
   u_engine_gate           clock_gate   1       1        0.3         0.0%
   (top level)             cdeq_slice   1       2,114    184.5       0.8%
   total                                        130,522  21,873.7    100.0%
   ======================  ===========  ======  =======  ==========  =============

Microarchitecture
=================

Units
-----

.. table:: Units

   =============  =========================================================
   unit           function
   =============  =========================================================
   in_stage       input handshake, tag capture and checks, widening, its
                  own bank map, word write requests
   block_ctrl     buffer ping-pong, latched block parameters, pass
                  schedule, switch and set swap
   addr_gen       operand positions, bank map and twiddle exponent of
                  each butterfly of a pass (three copies)
   bank_xbar      read capture and write registers at each bank, read
                  and write crossbars, port arbitration
   butterfly      radix 2, 3, 4 and 5, forward and inverse kernels
   twiddle_gen    coefficient read, quadrant rotation, powers
   post_mult      four complex multipliers for twiddles or filter
                  coefficients
   round_sat      pass shift, round half to even, saturation
   out_stage      overlap drop, own bank map, word read requests, output
                  rounding, skid buffer and handshake
   ahb_if         AHB-Lite slave on ``hclk``, decode, local registers,
                  FIFO write side, clock request
   cfg_regs       both sets in the main domain, FIFO read side, coefficient
                  read-modify-write, swap
   cdc_fifo       asynchronous FIFO of Gray-coded pointers
   bank_ram       wrapper of one ``fakeregfile_128x64``
   coef_ram       wrapper of one ``fakeram_256x128``
   clock_gate     wrapper of one ``ICGx*`` cell
   sync_2ff       two-flop synchronizer
   reset_sync     reset synchronizer with asynchronous clear
   =============  =========================================================

Unit interfaces
---------------

The unit interfaces are fixed here so that units can be written and
tested apart.
All names are as in the RTL.
``rst_n`` inside the design is the synchronous, active-low main reset.
Widths of complex buses are given per component, and arrays of operands
are unpacked arrays ``[5]``, operand m at index m.

addr_gen
   Inputs: ``clk``, ``rst_n``, ``start``, ``len[3:0]``, ``pass[3:0]``,
   ``buffer``.
   On ``start`` it latches its inputs and, from the next cycle, issues one
   butterfly per cycle for N/r cycles.
   Registered outputs: ``valid``, ``last``, ``radix[2:0]``,
   ``inverse``, ``filter``, ``shift_sel[3:0]`` (the pass number),
   ``op_valid[5]``, ``op_bank[5][2:0]``, ``op_word[5][6:0]`` (bit 6 is
   the buffer), ``op_half[5]``, ``tw_q[1:0]``, ``tw_w[7:0]``,
   ``bf_index[7:0]``.
   ``op_valid[m]`` is high for m < r.

twiddle_gen
   Inputs: ``clk``, ``rst_n``, the ``addr_gen`` outputs ``valid``,
   ``len``, ``inverse``, ``filter``, ``tw_q``, ``tw_w``, ``bf_index``,
   and the store read data ``coef_rdata[127:0]``.
   Outputs: ``coef_ce``, ``coef_addr[7:0]`` (registered, to the active
   store), and seven cycles after an input ``valid``, ``tw_valid``,
   ``tw_re[5][12:0]`` and ``tw_im[5][12:0]``.
   ``tw[0]`` is (2048, 0) outside the filter pass.

butterfly
   Inputs: ``clk``, ``in_re[5][29:0]``, ``in_im[5][29:0]``,
   ``radix[2:0]``, ``inverse``.
   Outputs four cycles later: ``out_re[5][43:0]``, ``out_im[5][43:0]``.
   Outputs m >= r are zero.
   The control inputs travel with the data through the stages.

post_mult
   Inputs: ``clk``, ``in_re[5][29:0]``, ``in_im[5][29:0]``,
   ``tw_re[5][12:0]``, ``tw_im[5][12:0]``, ``filter``.
   Outputs four cycles later: ``out_re[5][43:0]``, ``out_im[5][43:0]``,
   the exact complex products.
   Outside the filter pass operand 0 is multiplied by 2048 by a shift, and
   the four multipliers take operands 1 to 4.
   In the filter pass they take operands 0 to 3.

round_sat
   Inputs: ``clk``, ``in_re[5][43:0]``, ``in_im[5][43:0]``,
   ``shift[2:0]``.
   Registered outputs one cycle later: ``out_re[5][15:0]``,
   ``out_im[5][15:0]``, each R(v, 22 + shift, 16).

bank_xbar
   Engine side: the read ``addr_gen`` operand descriptors (cycle 0), the
   operands ``x[5][31:0]`` out (edge 3), the write ``addr_gen`` operand
   descriptors and the ``round_sat`` results (edge 12).
   Stream side: for the input stage two write request slots
   (``wr_req[2]``, ``wr_bank[2][2:0]``, ``wr_word[2][6:0]``,
   ``wr_data[2][63:0]``) granted in the same cycle (``wr_grant[2]``); for
   the output stage two read request slots (``rd_req[2]``,
   ``rd_bank[2][2:0]``, ``rd_word[2][6:0]``, ``rd_grant[2]``) whose data
   returns two cycles after the grant (``rd_ret[2]``,
   ``rd_ret_data[2][63:0]``).
   A port is granted to a stream only when the engine leaves it free in
   that cycle.
   Bank side: the eight ``bank_ram`` ports.

in_stage, out_stage and block_ctrl
   ``block_ctrl`` tells the input stage which buffer it may fill
   (``fill_ready``, ``fill_buffer``) and takes back the block's tag and a
   ``fill_done`` pulse when its last word is written.
   It tells the output stage which buffer to drain, with the latched N,
   V and output shift (``drain_start``), and takes back ``drain_done``
   when every word of the drain has been read.
   It starts the three ``addr_gen`` copies and the twiddle generator, and
   takes ``shadow_ready`` from ``cfg_regs`` and returns ``swap``.

cfg_regs
   Takes FIFO entries, owns both sets, and serves the engine's store
   reads from the active store.
   It gives ``block_ctrl`` the active set's row for a length code
   (overlap, output shift, pass shifts, set length).
