=================================
Beechwood-CDEQ slice interface
=================================

This document gives what is seen at the ports and registers of
``cdeq_slice``, fully enough to verify the slice from.
The arithmetic and the block schedule are in the specification.

Ports
=====

.. table:: Ports

   ====================  ====  =====  ======  =========================================
   port                  dir   width  clock   function
   ====================  ====  =====  ======  =========================================
   clk                   in    1              main clock, 1.125 GHz
   rst_n                 in    1              main reset, active low, asynchronous
   in_valid              in    1      clk     input beat valid
   in_ready              out   1      clk     input beat accepted when both are high
   in_data               in    64     clk     four samples, lane k in bits 16k+15:16k
   in_first              in    1      clk     first beat of a block
   in_len                in    4      clk     length code, taken on the first beat
   in_switch             in    1      clk     switch flag, taken on the first beat
   out_valid             out   1      clk     output beat valid
   out_ready             in    1      clk     output beat taken when both are high
   out_data              out   80     clk     four samples, lane k in bits 20k+19:20k
   out_first             out   1      clk     first kept beat of a block
   out_last              out   1      clk     last beat of a block
   hclk                  in    1              fabric clock, 400 MHz
   hresetn               in    1      hclk    fabric reset, active low, synchronous
   hsel                  in    1      hclk    AHB-Lite slave select
   haddr                 in    16     hclk    byte address
   htrans                in    2      hclk    transfer type
   hwrite                in    1      hclk    write
   hsize                 in    3      hclk    size (only 2, a word, is accepted)
   hburst                in    3      hclk    ignored
   hprot                 in    4      hclk    ignored
   hmastlock             in    1      hclk    ignored
   hwdata                in    32     hclk    write data
   hready                in    1      hclk    bus ready
   hreadyout             out   1      hclk    slave ready
   hresp                 out   1      hclk    slave response (1 is ERROR)
   hrdata                out   32     hclk    read data
   status_clk_req        out   1      hclk    request to run clk
   status_active_set     out   1      hclk    active set
   status_shadow_ready   out   1      hclk    shadow set committed and ready
   status_switch_wait    out   1      hclk    a switch block waits for the shadow set
   status_error          out   3      hclk    sticky flags err_overlap, err_stream, err_len
   status_set_broken     out   1      hclk    sticky flag set_broken
   scan_en               in    1              scan shift enable
   test_mode             in    1              test mode
   scan_in               in    8              scan chain inputs
   scan_out              out   8              scan chain outputs
   ====================  ====  =====  ======  =========================================

Lane 0 carries the earliest sample.
Input I is in the low byte of a lane and output I in the low ten bits.
``status_error`` is {err_overlap, err_stream, err_len} (bit 0 is err_len).
Every output leaves a register.
Every input lands in a register, except that ``out_ready`` and ``hready``
steer their output registers' load and ``in_valid`` selects the next value
of ``in_ready``, each through a shallow decode.

Input stream
============

A block is exactly N/4 beats, and its first beat carries ``in_first``,
``in_len`` and ``in_switch``.
``in_ready`` is high only while the buffer that the next beat belongs to
is free and the input FIFO has room.
``in_ready`` does not depend on ``in_valid`` in the same cycle, and
``in_valid`` may rise and fall in any cycle.

Stream rules
------------

* The beat that starts a block is taken as its first beat.
  If ``in_first`` is low there, ``err_stream`` is set.
* A beat with ``in_first`` high inside a block sets ``err_stream`` and is
  taken as an ordinary beat.
* A length code above 8 sets ``err_stream`` and the block is taken as
  1,024 points.

Output stream
=============

For each block the output stage returns samples V to N - 1 in order,
(N - V)/4 beats, with ``out_first`` on the first and ``out_last`` on the
last.
Blocks come out in the order they came in.
Each output sample is R(x, oshift, 10) of its 16-bit result, with V and
oshift from the block's latched set.
``out_valid`` stays high and the beat stays unchanged until it is taken.
With ``out_ready`` held high, the output can deliver one beat a cycle.

Throughput
==========

A slice that is never held up by its streams completes blocks at a period
of at most the transform time in the specification's block period table
plus 30 cycles (2,750 cycles at 1,024 points).
The distributor sees ``in_ready`` low while both buffers are busy.

AHB-Lite port
=============

The slave is AHB-Lite on ``hclk``.
Only word transfers (``hsize`` = 2) to word-aligned addresses are
accepted.
A transfer of another size, to an unmapped address, or that a rule below
refuses ends with a two-cycle ERROR response.
IDLE and BUSY transfers get a zero-wait OKAY.
A transfer to an ``hclk`` register, and a read of COMMIT, completes after
one wait state.
A write to ID or STATUS completes with OKAY and has no effect.
Bursts are taken as single transfers.

Register map
------------

.. table:: Registers

   ===============  ==============  ======  ======  =================================
   address          name            access  domain  reset
   ===============  ==============  ======  ======  =================================
   0x0000           ID              RO      hclk    0x0CDE0100
   0x0004           STATUS          RO      hclk    see below
   0x0008           CLEAR           W1C     hclk    reads as 0
   0x000C           COMMIT          WO      main    reads as 0
   0x0010           SET_LENGTH      RW      main    0
   0x0100 + 4 L     LENGTH[L]       RW      main    0
   0x0140 + 4 L     SHIFT[L]        RW      main    0
   0x2000 + 32 w    COEF[w][s]      RW      main    not reset
     + 4 s
   ===============  ==============  ======  ======  =================================

L is a length code from 0 to 8 and w a coefficient word from 0 to 255.
s is a slot from 0 to 4, and slots 5 to 7 are unmapped.
Main-domain registers are those of the shadow set.
Their reset is the configuration reset, which takes place only when both
resets are asserted together.

.. table:: Register fields

   ==========  =======  ===========  ===================================================
   register    bits     field        meaning
   ==========  =======  ===========  ===================================================
   STATUS      0        active       the active set
   STATUS      1        ready        the shadow set is committed and ready (may
                                     not show a mark that a waiting switch block
                                     takes at once)
   STATUS      2        switch_wait  a switch block waits for the shadow set (may
                                     not show a wait of one ``clk`` cycle for a
                                     set that is already ready)
   STATUS      3        clk_req      as ``status_clk_req``
   STATUS      4        main_ready   the main end of the crossings is out of reset
   STATUS      5        set_broken   a lone ``rst_n`` may have lost shadow writes
   STATUS      6        locked       a commit is accepted and the swap not yet seen
   STATUS      8        err_len      sticky: a block's tag length differs from its set's
   STATUS      9        err_stream   sticky: a stream rule was broken
   STATUS      10       err_overlap  sticky: a block's overlap was N or more
   CLEAR       5        set_broken   writing 1 clears the flag
   CLEAR       10:8     errors       writing 1 clears the flag
   SET_LENGTH  3:0      length       the length code the set's coefficients are for
   LENGTH[L]   9:0      overlap      V, a multiple of 4; bits 1:0 read as 0
   LENGTH[L]   19:16    oshift       output shift, 0 to 15
   SHIFT[L]    3k+2:3k  shift_k      pass shift of pass k, 0 to 7, for k = 0 to 9
   COEF[w][s]  11:0     i            I of slot s of coefficient word w (Q1.11)
   COEF[w][s]  27:16    q            Q of slot s of coefficient word w (Q1.11)
   ==========  =======  ===========  ===================================================

Unlisted bits read as 0 and ignore writes.
The sticky flags in STATUS, ``set_broken`` among them, are cleared by
``hresetn``.
``set_broken`` is set by a lone ``rst_n`` that falls while
STATUS.main_ready is high.
After one that falls while ``main_ready`` is low, when no accepted write
can be waiting, it may stay clear.
Power-on leaves it clear.

Main-domain access
------------------

Writes and reads of main-domain registers, and commits, pass through one
write FIFO of eight entries into the main domain, in order.
A write or commit completes with OKAY when it enters the FIFO, after one
wait state if the FIFO has room and later while it is full.
A read enters the FIFO too and completes, with wait states, when its data
returns from the main domain.
A read therefore returns the value after every earlier write.
A coefficient write is a read-modify-write of one slot of a shadow store
word, which the engine never reads.

Access rules
------------

.. table:: Outcomes where requests meet

   ===========================================  ==========================================
   case                                          outcome
   ===========================================  ==========================================
   access to main-domain state while the main    ERROR, no effect
   end of the crossings is in reset or has
   not reported its reset done
   shadow write or COMMIT after a commit is      ERROR, no effect
   accepted and before the swap is seen
   COMMIT while set_broken is set                ERROR, no effect
   read of main-domain state after writes        returns the value after those writes
   shadow write against a block switching sets   the write goes to the shadow set it
                                                 was accepted for (writes are refused
                                                 from commit to swap)
   COMMIT against a switch block waiting         the block swaps once the commit has
                                                 passed the FIFO and its writes landed
   input or output beats against the engine      the engine has the bank ports first;
                                                 beats stall, none is lost or repeated
   read of CLEAR or COMMIT                       OKAY, reads as 0, also while the main end
                                                 is in reset
   ===========================================  ==========================================

Resets at the ports
===================

.. table:: What each reset shows

   =========================  ==================================================
   event                      seen at the ports
   =========================  ==================================================
   both resets (power-on)     configuration reset to 0, set 0 active, not
                              ready; streams idle; ``status_clk_req`` high
                              until the main end reports its reset done
   ``rst_n`` alone            from the third ``clk`` edge after it falls,
                              ``in_ready``, ``out_valid``, ``out_first`` and
                              ``out_last`` are low until the reset ends; blocks in flight are lost;
                              configuration and both stores kept; ready mark
                              and STATUS.locked cleared; ``set_broken`` set
                              as given under the register fields; from the
                              third ``hclk`` edge after it falls at the
                              latest, STATUS.main_ready is low,
                              main-domain accesses end with ERROR and
                              ``status_clk_req`` is high, until the main end
                              reports its reset done
   ``hresetn`` alone          the ``hclk`` registers and the FIFO reset; the
                              main domain keeps processing blocks with its
                              sets; ready mark cleared; ``status_clk_req`` high
                              until the main end reports its reset done
   first cycle after          an AHB transfer in the first ``hclk`` cycle
   ``hresetn`` ends           after ``hresetn`` rises is taken
   first cycle after          ``in_ready`` may be high from the first ``clk``
   the main reset ends        edge after the reset ends
   =========================  ==================================================

Switching sets
==============

1. The fabric writes the shadow set (tables, set length, coefficients).
2. It writes COMMIT.  The shadow set becomes ready once the commit has
   passed the FIFO.  STATUS.locked is set from the commit until the swap
   is seen.
3. The distributor sends a block with ``in_switch`` set.  At the start of
   its forward transform it waits for the ready mark, then makes the
   shadow set active.  STATUS.active changes, STATUS.ready and
   STATUS.locked clear.
4. The fabric may then write the next set into the new shadow.

The first block after power-on must carry ``in_switch``, since set 0 holds
no committed contents.
