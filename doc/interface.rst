Rockjumper-VMUL interface
=========================

Rockjumper-VMUL takes one decoded operation per ``clk`` cycle, computes it in
all eight 64-bit lanes, and returns the result on the writeback bus nine cycles
later. It never stalls and has no backpressure. This page gives what you see at
the ports of the cluster (``vmul_top``) and of the lane tile (``vmul_tile``),
with every rule that a testbench needs. The numbers in ``rtl/vmul_pkg.sv`` are
the ones used here.

The page describes release 1.2. It differs from releases 1.0 and 1.1 only in
STATUS bit 3 (``RESET_SEEN``) and in the revision field of ID. The ports, the
other registers and every operation are as in release 1.1.

Cluster ports
-------------

Lane k owns bits 64k+63 to 64k of every 512-bit bus. All ports are sampled and
driven on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, synchronous, active low
   * - ``iss_valid``
     - in
     - 1
     - ``clk``
     - An operation is issued in this cycle
   * - ``iss_op``
     - in
     - 32
     - ``clk``
     - Decoded-op word
   * - ``iss_fwd_en``
     - in
     - 3
     - ``clk``
     - Bypass permitted for source A (bit 0), B (bit 1) and C (bit 2)
   * - ``opnd_a``, ``opnd_b``, ``opnd_c``
     - in
     - 512
     - ``clk``
     - Operands A, B and C from the register file
   * - ``wb_valid``
     - out
     - 1
     - ``clk``
     - A result is on the writeback bus
   * - ``wb_tag``
     - out
     - 5
     - ``clk``
     - Destination register ``vd`` of the result
   * - ``wb_err``
     - out
     - 1
     - ``clk``
     - The operation was illegal, met a hazard or a layout mismatch
   * - ``wb_data``
     - out
     - 512
     - ``clk``
     - Result
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer completes with an error
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     -
     - Scan chains (see `Scan`_)

``wb_tag``, ``wb_err`` and ``wb_data`` are zero in every cycle in which
``wb_valid`` is low. ``apb_prdata`` and ``apb_pslverr`` are zero in every cycle
in which ``apb_pready`` is low. All outputs come straight from registers.

Decoded-op word
---------------

.. list-table::
   :header-rows: 1

   * - ``iss_op`` bits
     - Field
     - Meaning
   * - 1:0
     - ``fmt``
     - Element width: 0 for 64, 1 for 32, 2 for 16, 3 for 8 bits
   * - 2
     - ``dot``
     - Four-way dot product; legal with ``fmt`` 16 and 8 only
   * - 3
     - ``sgn``
     - A, B and C are signed
   * - 4
     - ``hi``
     - The result is the high half of the sum
   * - 5
     - ``acc``
     - The addend is accumulator entry ``idx`` instead of C
   * - 6
     - ``wr``
     - The sum is written to accumulator entry ``idx``
   * - 9:7
     - ``idx``
     - Accumulator entry, below ``ACC_ENTRIES`` (6)
   * - 10
     - ``red``
     - The lane results are added across the eight lanes into lane 0
   * - 15:11
     - ``vd``
     - Destination register, returned on ``wb_tag``
   * - 20:16
     - ``vs_a``
     - Source register of A
   * - 25:21
     - ``vs_b``
     - Source register of B
   * - 30:26
     - ``vs_c``
     - Source register of C
   * - 31
     - reserved
     - Must be 0

Operations
----------

Each lane computes the same operation on its own 64 bits of A, B and C. The
operation has elements of width W, and each element gives a sum S of 2W bits,
taken modulo 2^2W. The result element is the low or high W bits of S.

.. list-table::
   :header-rows: 1

   * - ``fmt``
     - ``dot``
     - Elements per lane
     - Sum S per element
     - Accumulator layout
     - Result element
   * - 64
     - 0
     - 1 product 64x64
     - 128 bits
     - L128
     - 64 bits
   * - 32
     - 0
     - 2 products 32x32
     - 64
     - L64
     - 32
   * - 16
     - 0
     - 4 products 16x16
     - 32
     - L32
     - 16
   * - 8
     - 0
     - 8 products 8x8
     - 16
     - L16
     - 8
   * - 16
     - 1
     - 1 sum of four 16x16 products
     - 128
     - L128
     - 64
   * - 8
     - 1
     - 2 sums of four 8x8 products
     - 64
     - L64
     - 32

Write ``ext(x)`` for x sign-extended when ``sgn`` is 1 and zero-extended when
it is 0. For a lane with operands A, B and C, and N = 64/W elements without
``dot``, element i (0 to N-1) takes a = A[iW+W-1:iW], b and c likewise, and

* the product is P = ext(a) * ext(b), modulo 2^2W;
* the addend is ext(c) to 2W bits when ``acc`` is 0, except for a high-half
  packed multiply (``fmt`` 32, 16 or 8, ``dot`` 0, ``hi`` 1), where it is
  c * 2^W, modulo 2^2W;
* the addend is the element's 2W bits of accumulator entry ``idx`` when ``acc``
  is 1 (see `Accumulators`_);
* S = P + addend, modulo 2^2W;
* the result bits R[iW+W-1:iW] are S[W-1:0] when ``hi`` is 0 and S[2W-1:W]
  when it is 1.

With ``dot`` the products of four adjacent elements are summed. For ``fmt`` 16
(one group, 64-bit result) S = ext(P0) + ext(P1) + ext(P2) + ext(P3) + addend
modulo 2^128, where each 32-bit product Pj of the 16-bit elements j is
sign-extended to 128 bits when ``sgn`` is 1, and the addend is ext(C) to 128
bits or the entry. The result is S[63:0] or S[127:64]. For ``fmt`` 8 there are
two groups g = 0 and 1 of the 8-bit elements 4g to 4g+3, each with a 64-bit sum
and the addend ext(C[32g+31:32g]) to 64 bits or the entry's 64 bits at
[64g+63:64g]; R[32g+31:32g] is the low or high 32 bits of that sum.

The low and the high result of the same operands are therefore the two halves
of one sum, which for ``fmt`` 64 is the 128-bit multiply-add A * B + C. The
high-half packed multiply follows the reference's four-lane high mode (VeSCmul
integrated-multiplier demonstration, step 7).

Reduction
~~~~~~~~~

With ``red`` set, result elements of the result width (64, 32, 16 or 8 bits as
in the table) are added element by element over the eight lanes, modulo 2^W of
that width, and the sums are returned in lane 0. Lanes 1 to 7 return zero.
Accumulator writes are made per lane as without ``red``.

Illegal words
~~~~~~~~~~~~~

A word is illegal when bit 31 is set, when ``dot`` is set with ``fmt`` 64 or
32, or when ``idx`` is ``ACC_ENTRIES`` or more while ``acc`` or ``wr`` is set.
An illegal word is executed as a zero operation: every lane returns zero,
``wb_err`` is set, no accumulator entry is written and the entry table does not
change. It is still written back with its ``vd``, and later operations see it as
a producer whose result is zero in every lane, whatever its ``red`` bit.

Accumulators
------------

Each lane has ``ACC_ENTRIES`` entries of 128 bits, held in carry-save form. An
entry is visible only through results. The cluster keeps for each entry a valid
bit and the layout of its last write, in issue order:

* after ``rst_n`` every entry is invalid and reads as zero;
* a legal operation with ``wr`` set makes entry ``idx`` valid with the
  operation's layout, and writes S (per lane) into it;
* an accumulate (``acc`` set) on an invalid entry takes a zero addend with no
  error;
* an accumulate on a valid entry of another layout takes a zero addend and
  reports an error (``wb_err`` and the STATUS flag ``LAYOUT``); with ``wr``
  set, the entry is then written in the new layout.

An operation that reads and writes the same entry sees the value before its own
write. An accumulate in the cycle after a write to its entry sees that write,
so a chain of dependent accumulates runs at one per cycle.

Scoreboard and operand bypass
-----------------------------

The cluster keeps the destination register of each operation accepted in the
last nine cycles, idle cycles included. For source A and source B of every
operation, and source C when ``acc`` is 0, it takes the youngest earlier
operation whose ``vd`` equals the source register, at a distance of d cycles
(1 to 9) from the issue cycle.

.. list-table::
   :header-rows: 1

   * - Distance d
     - Producer
     - Operand used
     - Error
   * - 1 to 4
     - any
     - port
     - hazard
   * - 5 to 9
     - ``red`` set (and legal)
     - port
     - hazard
   * - 5 to 9
     - otherwise
     - the producer's own lane result
     - none
   * - 10 or more, or none
     -
     - port
     - none

When bit s of ``iss_fwd_en`` is 0, the source s (0 for A, 1 for B, 2 for C)
takes the port operand and reports no hazard, whatever the history holds. You
clear the bit when the register number does not name the operand, for example a
C that is a constant, or a register that another unit has written since the
producer issued. A hazard is reported with ``wb_err`` and the STATUS flag
``HAZARD``, and the operation still executes, with the port data for each
source that met one. The issuing side is expected to space dependent operations
by these rules.

Writeback
---------

An operation accepted in cycle k is written back in cycle k + 9: ``wb_valid``
is 1, ``wb_tag`` is its ``vd``, and ``wb_data`` holds the eight lane results.
``wb_err`` is 1 when the word is illegal, when a source met a hazard, or when
an accumulate met a layout mismatch. Every operation takes the same nine
cycles, so writebacks never collide, and one is made for every accepted
operation unless a core reset discards it.

Resets
------

Both resets are synchronous and active low. After power-up the ``pclk``
registers are undefined until ``presetn`` has been low for one ``pclk``
cycle, and can run a handshake of their own that clears ``RESET_SEEN``. So
``presetn`` must be low from the first ``pclk`` edge, or for one ``pclk``
cycle that ends before ``rst_n`` first returns high. After that, each domain
can be reset alone, and neither needs the other first.

Core reset
~~~~~~~~~~

``rst_n`` reaches every register of the top and the tiles through exactly
three register stages (two in the top, one in each tile), so all core registers
enter and leave reset on the same edge. If ``rst_n`` is low in cycle r, every
core register is reset at the end of cycle r + 3.

* An operation is accepted in cycle k only when ``iss_valid`` is 1 and
  ``rst_n`` was high in cycles k - 3 to k. After a reset the first operation is
  therefore accepted three cycles after ``rst_n`` returns high.
* A core reset must be applied after power-up before the first operation.
* Operations accepted in cycles r - 5 to r - 1 are discarded without a
  writeback. Those accepted in cycle r - 6 or earlier are written back.
* After the reset the entry table is empty, the bypass history holds no valid
  producer, the STATUS flags and both counters are zero, ``RESET_SEEN`` is set,
  and the clock-gate override in the core domain is off until CTRL is copied in
  again.

The registers of the datapath and the accumulator entries are not reset. Only
the valid bits and control state are. The core side of the APB handshake
(its acknowledge and the data it returns) is not reset either, so a short core
reset cannot repeat a flag clear or break a handshake halfway.

APB reset
~~~~~~~~~

``presetn`` resets the ``pclk`` registers directly, in the same cycle. It does
not reset the synchronizer that shows the core reset in the ``pclk`` domain.
APB must be idle while ``presetn`` is low. CTRL returns to zero, which turns the
clock-gate override off a few ``clk`` cycles later.

APB registers
-------------

APB follows the usual setup and access phases. A transfer completes in the
access cycle in which ``apb_pready`` is 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:16] 0x564D, [15:8] revision 0x02, [7:0] ``ACC_ENTRIES``
     - 0x564D0206
   * - 0x004
     - CTRL
     - RW
     - [0] ``CG_FORCE``: every clock gate of the top and the tiles enabled
     - 0
   * - 0x008
     - STATUS
     - RW1C, RC, RO
     - [0] ``HAZARD``, [1] ``LAYOUT``, [2] ``ILLEGAL`` (sticky, write 1 to
       clear); [3] ``RESET_SEEN`` (read-only, cleared on read, a core reset
       occurred since the last read that returned it); [8] ``CORE_RESET``
       (read-only, the core domain is in reset)
     - 0x8
   * - 0x00C
     - OP_COUNT
     - RO
     - Operations accepted, modulo 2^32
     - 0
   * - 0x010
     - ERR_COUNT
     - RO
     - Accepted operations that are written back with ``wb_err``, counted one
       cycle after issue, modulo 2^32
     - 0

An operation accepted in cycle k sets its flags and is counted at the end of
cycle k + 1, so the registers include it from cycle k + 2. An illegal word sets
only ``ILLEGAL``, a legal one sets ``HAZARD`` and ``LAYOUT`` as it meets them.
When a flag is set and cleared in the same cycle, it stays set. An operation
that a core reset later discards may already be counted, but the same reset
clears the counters. A core reset clears the flags and
counters; ``presetn`` does not.

Register bits that the table does not name read zero, and writes to them are
ignored. ``apb_pready`` is 1 only in the access cycle in which a transfer
completes.

Releases 1.0 and 1.1 read ID as 0x564D0106 (revision 0x01) and have no
``RESET_SEEN``: their STATUS bit 3 reads zero.

Transfers to ID and CTRL, writes to ID, OP_COUNT and ERR_COUNT (which are
ignored), and transfers to other offsets complete in the first access cycle.
Other offsets complete with ``apb_pslverr``, read zero and change nothing.

STATUS, OP_COUNT and ERR_COUNT live in the core domain. A read of one of them,
or a write to STATUS, crosses domains by two four-phase request and acknowledge
handshakes, and takes wait states: fewer than 32 ``pclk`` cycles with ``clk``
at 943 ps. Functional mode is specified with ``clk`` from 943 ps to 2 ns; at
a period longer than 943 ps the function is the same and the wait states grow.
The ``pclk`` side waits for each acknowledge to fall before it raises a new
request.

* The first handshake clears the core domain's reset flag at its clear edge,
  at most four ``clk`` cycles after the end of the transfer's first access
  cycle. With ``clk`` at 943 ps that holds unless an earlier transfer to
  these registers completed, or ``presetn`` ended, fewer than eight ``pclk``
  cycles before this transfer's setup cycle. Any core reset sets that flag,
  however short.
* The second carries the request. At its access edge the core domain returns
  the flag and, for a read, the register's value in the cycle that ends at
  that edge. A STATUS write clears the named flags at that edge, unless the
  reset flag is set.
* When the returned flag is set, a core reset occurred between the clear edge
  and the access edge: the transfer completes with ``apb_pslverr`` and read
  data zero, and a write has no effect. A reset that ends before the clear
  edge, too short for the ``pclk`` side to see, comes before the access and
  does not fail it. The access then returns the values after the reset, and a
  STATUS read returns ``RESET_SEEN`` set.

While the core domain is in reset, as seen through a two-stage synchronizer
in the ``pclk`` domain (within three ``pclk`` cycles of the core registers
entering or leaving reset), STATUS reads complete without wait states and
without error, with ``CORE_RESET`` set and the sticky flags and ``RESET_SEEN``
zero. Other transfers that need the core domain complete with ``apb_pslverr``
and zero, without wait states. A transfer that is waiting on a handshake when
the reset is seen, a STATUS read included, completes with ``apb_pslverr`` and
zero, and a write ended so has no effect. ``CORE_RESET`` can read 1 only
through a read answered during the reset.

Core resets seen by software
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``RESET_SEEN`` tells you that the core domain was reset since you last saw
the bit set, even when the reset was too short for any transfer to meet it.
Every core reset sets it in the ``clk`` domain, on the edge that clears the
flags and counters, however short the reset (one cycle of ``rst_n`` low is
enough). A STATUS read returns it and clears it at the access edge of its
second handshake, provided the reset flag returned at that edge is clear. The
power-up reset sets it too, so the first STATUS read after power-up that
completes without ``apb_pslverr`` and is not answered during the reset
returns it.

Read OP_COUNT and ERR_COUNT, then STATUS. Take differences from the previous
sample's counts only when this STATUS read and the previous one both
completed without ``apb_pslverr`` and returned ``RESET_SEEN`` and
``CORE_RESET`` zero. Otherwise a core reset may lie between the two samples.
Without the bit, a reset between two reads makes a restarted OP_COUNT look
like a wrap of about 4.3e9 operations.

The bit behaves as follows where a read meets a core reset:

.. list-table::
   :header-rows: 1

   * - Case
     - The read returns
     - ``RESET_SEEN`` afterwards
   * - Reset ends before the clear edge
     - OKAY, the values after the reset, bit 3 set
     - 0
   * - Reset between the clear and access edges
     - ``apb_pslverr``, data zero
     - 1
   * - Reset on the access edge of a STATUS read that would clear it
     - OKAY, the value before the reset
     - 1, because the reset wins
   * - Reset after the access edge
     - OKAY, the value before the reset
     - 1
   * - STATUS read answered while the core domain is in reset
     - OKAY, ``CORE_RESET`` alone (0x100), bit 3 zero
     - 1

Writes to STATUS neither clear nor set bit 3, whatever the reset flag. Reads
of the other registers and ``presetn`` leave it unchanged.

The bit is cleared on read and not written one to clear. The write handshake
carries three clear bits (``request_clear``) to the core domain, and a fourth
would need a new ``pclk`` register, whereas release 1.2 is made in the metal
layers alone with spare flip-flops that are all clocked by ``clk``.

A write to CTRL reaches the core domain through a two-stage synchronizer and a
register in the top, then a register in each tile, so every clock gate follows
it within six ``clk`` cycles of the transfer's completion.

Clock gating
------------

The pipeline registers of the top and the tiles, and each accumulator entry,
are clocked through clock gates that open only when the stage holds a valid
operation or the entry is written. ``CG_FORCE`` opens every one of them. In scan
shift (``scan_en`` 1) every gate is open. The tile's result history (R6 to R10)
is never gated, so that distances count cycles.

Lane tile
---------

The tile is the hardened 64-bit lane. The top drives its inputs from the
staging registers and its decode, and reads ``out_res``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and reset (one stage inside the tile)
   * - ``cg_force``
     - in
     - 1
     - Opens every clock gate of the tile, one cycle after it is sampled
   * - ``in_valid``
     - in
     - 1
     - An operation is presented in this cycle
   * - ``in_ctrl``
     - in
     - 20
     - Tile control word
   * - ``in_a``, ``in_b``, ``in_c``
     - in
     - 64
     - Operands from the port
   * - ``out_res``
     - out
     - 64
     - Lane result
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan

.. list-table::
   :header-rows: 1

   * - ``in_ctrl`` bits
     - Field
     - Meaning
   * - 1:0
     - ``fmt``
     - As in the op word
   * - 2
     - ``dot``
     - As in the op word
   * - 3
     - ``sgn``
     - As in the op word
   * - 4
     - ``hi``
     - As in the op word
   * - 6:5
     - ``addend``
     - 0 for C, 1 for entry ``idx``, 2 and 3 for zero
   * - 7
     - ``wr``
     - Write S to entry ``idx``
   * - 10:8
     - ``idx``
     - Accumulator entry
   * - 13:11, 16:14, 19:17
     - ``sel_a``, ``sel_b``, ``sel_c``
     - Operand select: 0 for the port, s = 1 to 5 for the result history
       R(5+s), 6 and 7 for the port

An operation presented with ``in_valid`` in cycle k is registered at the end of
cycle k and its result is on ``out_res`` in cycle k + 6. The tile takes
``in_valid`` only when its registered reset is high, that is when ``rst_n`` was
high in cycle k - 1. Select s takes the value that ``out_res`` had in cycle
k + 2 - s, which is the result of the operation presented s + 4 cycles earlier;
the history shifts every cycle, idle cycles included. ``out_res`` holds no
defined value in a cycle that follows no operation. With ``addend`` 1 the
entry's layout must be the operation's own; the tile does not check it. The
tile gives no defined result for ``dot`` with ``fmt`` 64 or 32, or for ``idx``
of ``ACC_ENTRIES`` or more with ``addend`` 1 or ``wr`` set. The top never
presents them, because such words are illegal and become zero operations.

An operation presented in cycle k completes when ``rst_n`` is high in cycles
k - 1 to k + 2. When ``rst_n`` is low in any of those cycles it is dropped: no
entry is written and its ``out_res`` is not defined. A reset clears neither the
entries nor the result history, so an entry keeps its value through a reset and
a select after a reset can return a result from before it. The top never relies
on either, because its entry table and bypass history are cleared.

Where requests meet
-------------------

* Writeback: one operation a cycle, all of the same latency, so there is never
  a conflict.
* Accumulator entry: the read of an accumulate and the write of the operation
  one cycle ahead meet in one cycle; the read sees the write.
* Entry table: updated in issue order, one operation a cycle.
* STATUS: a set and a write-one-to-clear of the same flag in one cycle leave it
  set.
* STATUS read and ``rst_n``: a core reset on the access edge of a read that
  clears ``RESET_SEEN`` leaves it set for the next read.
* Counters and a read: the read returns the value at the edge on which the core
  domain takes the second request; operations counted after that edge are not
  included.
* APB and ``presetn``: APB is idle during ``presetn``, so no transfer meets it.
* APB and ``rst_n``: see `APB registers`_.

Scan
----

In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz. The chains are
inserted and stitched after placement; in the RTL the scan outputs are zero.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Chain
   * - 3:0
     - Top, ``clk`` domain
   * - 4
     - Top, ``pclk`` domain
   * - 5 + 4k + j
     - Tile of lane k, its chain j
