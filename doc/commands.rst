Commands
========

The command unit (``cps_cmd``) takes one integer command at a time, checks it,
and expands it into a fixed list of block operations. Each operation is one
bootstrap. The list depends only on the opcode and the block count n, so the
reference model (``model/cps_ref.py``) and the RTL produce the same operations
in the same order, bit for bit. When the scheduler has accepted the last
operation, the unit requests a flush of the destination range, waits for
``flush_done`` and then sends the response.

An integer of n blocks (8 to 32) occupies n consecutive handles, block 0 least
significant. Every block holds a clean 2-bit message with a zero carry, and
every result block is left the same way.

Command word
------------

A command is one 128-bit beat on ``cmd_data``.

.. csv-table::
   :header: Bits, Field, Meaning
   :widths: 12 18 70

   3:0, opcode, "1 ADD, 2 SUB, 3 CMP, 4 MUL. Every other value is an error."
   9:4, n, "Blocks per operand, 8 to 32."
   22:16, dst, "Base handle of the result (D_i = dst + i)."
   30:24, a, "Base handle of operand a (A_i = a + i)."
   38:32, b, "Base handle of operand b (B_i = b + i)."
   55:48, tag, "Returned in the response."
   others, reserved, "Written as zero and ignored."

.. csv-table::
   :header: Opcode, Result, Handles written
   :widths: 12 58 30

   ADD, "d = (a + b) mod 4^n", "D_0 to D_(n-1)"
   SUB, "d = (a - b) mod 4^n", "D_0 to D_(n-1)"
   CMP, "d_0 = 0 if a = b, 1 if a < b, 2 if a > b (unsigned)", "D_0 only"
   MUL, "d = (a * b) mod 4^n", "D_0 to D_(n-1)"

The destination range is D_0 to D_(n-1), or D_0 alone for CMP. It is the range
that the flush writes back to HBM (``flush_dest_base``, ``flush_dest_count``).

Response
--------

.. csv-table::
   :header: Bits, Field, Meaning
   :widths: 12 18 70

   7:0, tag, "Tag of the command."
   8, error, "1 if the command was refused and issued nothing."
   15:9, zero,
   31:16, ops, "Number of block operations issued (0 on error)."

Port timing
-----------

The command port registers ``cmd_valid`` and ``cmd_data`` before any logic reads
them, so the unit sees a transfer one cycle after it happens. To avoid taking a
second command in that cycle, ``cmd_ready`` is high in every other cycle while
the unit is idle, first in the third cycle after the response is taken. It is
low while a command runs and in core reset. The response is held on
``cmd_rsp_*`` until it is taken. ``busy`` is high from the cycle after the
transfer until the response is taken, and ``commands_done`` counts taken
responses, errors included.

Errors
------

A command is refused with an error response, and issues no operation and no
flush, when any of the following holds:

* the opcode is not 1 to 4
* n is outside 8 to 32
* a + n, b + n or dst plus the destination count exceeds 128
* the destination range overlaps the range of a or of b
* ``pool_count`` is below the command's temporary budget
* one of POOL[0] to POOL[budget - 1] lies in the destination range

``cmd_rsp_valid`` rises 5 cycles after the transfer of a refused command, or
6 + budget cycles after it (at most 38) when the last condition is the only one
that holds.

The operands a and b may overlap each other. The pool handles must not overlap
a, b or each other. This is not checked, and the result is then undefined.

Handles and temporaries
-----------------------

The expansion names handles logically. A_i, B_i and D_i are the operand and
destination blocks. Temporary k is T_k, which maps to handle POOL[k] from the
pool list written over AXI. D handles also serve as scratch, so every value a
command computes lands in a destination or temporary handle.

.. csv-table::
   :header: Command, Budget (temporaries), Budget at n = 8, Budget at n = 32
   :widths: 16 36 24 24

   ADD and SUB, n - 1, 7, 31
   CMP, n, 8, 32
   MUL, 26, 26, 26

Every budget fits the 32 handles that remain beside three operands of 32
blocks, and the reference model asserts that no command uses a temporary at or
above its budget.

Operations
----------

An operation computes ``table[func][v]`` from the lane input v = weight_a * x
+ weight_b * y + constant. The constant is always 0. Two input forms are used:

* packed: weights 4 and 1, with x and y both 0 to 3, so v is 4x + y
* sum: weights 1 and 1, with x + y at most 15

Every lane input lies in 0 to 15, so the padding bit stays clear. No operation
reads its own destination.

Function table
--------------

The host loads these entries before the first command. Other entries are not
used by the commands. The outputs are listed for v = 0 to 15, and the entry is
the 64-bit word written to ``TABLE_DATA_HI`` and ``TABLE_DATA_LO``.

.. csv-table::
   :header: Index, Name, Outputs for v = 0 to 15, Entry
   :widths: 8 16 46 30

   0x00, ``IDENTITY``, "0 1 2 3 4 5 6 7 8 9 A B C D E F", FEDCBA9876543210
   0x01, ``MOD4``, "0 1 2 3 0 1 2 3 0 1 2 3 0 1 2 3", 3210321032103210
   0x02, ``DIV4``, "0 0 0 0 1 1 1 1 2 2 2 2 3 3 3 3", 3333222211110000
   0x10, ``ADD_MOD``, "0 1 2 3 1 2 3 0 2 3 0 1 3 0 1 2", 2103103203213210
   0x11, ``ADD_CARRY``, "0 0 0 0 0 0 0 1 0 0 1 1 0 1 1 1", 1110110010000000
   0x12, ``ADD_STATE``, "0 0 0 2 0 0 2 1 0 2 1 1 2 1 1 1", 1112112012002000
   0x13, ``CARRY_MERGE``, "0 0 0 0 1 1 1 1 0 1 2 3 3 3 3 3", 3333321011110000
   0x18, ``SUB_MOD``, "0 3 2 1 1 0 3 2 2 1 0 3 3 2 1 0", 0123301223011230
   0x19, ``SUB_BORROW``, "0 1 1 1 0 0 1 1 0 0 0 1 0 0 0 0", 0000100011001110
   0x1A, ``SUB_STATE``, "2 1 1 1 0 2 1 1 0 0 2 1 0 0 0 2", 2000120011201112
   0x20, ``CMP_BLOCK``, "0 1 1 1 2 0 1 1 2 2 0 1 2 2 2 0", 0222102211021110
   0x21, ``CMP_MERGE``, "0 1 2 3 1 1 1 1 2 2 2 2 3 3 3 3", 3333222211113210
   0x28, ``MUL_LOW``, "0 0 0 0 0 1 2 3 0 2 0 2 0 3 2 1", 1230202032100000
   0x29, ``MUL_HIGH``, "0 0 0 0 0 0 0 0 0 0 1 1 0 0 1 2", 2100110000000000
   0x2A, ``MUL_FULL``, "0 0 0 0 0 1 2 3 0 2 4 6 0 3 6 9", 9630642032100000

The packed functions of x (high) and y (low) are: ``ADD_MOD`` (x + y) mod 4,
``ADD_CARRY`` 1 if x + y >= 4, ``SUB_MOD`` (x - y) mod 4, ``SUB_BORROW`` 1 if
x < y, ``CMP_BLOCK`` 0, 1 or 2 for x = y, x < y or x > y, and the three
products of x and y. A carry state is 0 (kill), 1 (generate) or 2 (propagate).
``ADD_STATE`` gives the state of x + y, and ``SUB_STATE`` the borrow state of
x - y. ``CARRY_MERGE`` returns y if x is 2 and x otherwise, and ``CMP_MERGE``
returns y if x is 0 and x otherwise.

Expansion
---------

Each list below is in issue order. Ranges are inclusive, and "packed" and
"sum" name the input form. ``m`` is ``ADD_MOD`` for ADD and ``SUB_MOD`` for
SUB, and the other ADD functions are replaced by their SUB twins in the same
way.

ADD and SUB
~~~~~~~~~~~

The carries (borrows for SUB) are resolved by a Sklansky prefix tree over the
carry states of positions 0 to n-2. Sklansky is used because it needs fewer
operations than Kogge-Stone, and the bootstrap rate, not the depth, bounds the
run time. Position 0 starts resolved (``ADD_CARRY``), so every prefix ends as 0
or 1, the carry into the next block.

Position p is kept in D_p or in its partner T_(p-1). Before level l it is in
D_p when the number of set bits of p >> l is even, and in T_(p-1) otherwise.
Each update therefore moves a position between its two handles, and its final
prefix lands in D_p.

Every operation of ADD, SUB and CMP is packed.

1. Leaves, for j = 0 to n-1: j = 0 gives D_0 = ``ADD_CARRY`` (A_0, B_0). For
   1 <= j <= n-2 the state ``ADD_STATE`` (A_j, B_j) goes to the handle of
   position j before level 0. j = n-1 gives T_(n-2) = m (A_(n-1), B_(n-1)).
2. Levels, for l = 0, 1, ... while 2^l <= n-2:

   a. For each j = 0 to n-2 with bit l set, in rising order, with
      lo = (j with bits l and below cleared) + 2^l - 1: the handle of j
      before level l+1 = ``CARRY_MERGE`` packed, x = j before level l,
      y = lo before level l.
   b. For i = 2^l to min(2^(l+1) - 1, n-2): T_(i-1) = m (A_i, B_i). The
      partner of position i is not read after level l.

3. Results, for i = n-1 down to 1: D_i = m packed, x = T_(i-1), y = D_(i-1).
   The order is top down because D_(i-1) is still read.
4. D_0 = m (A_0, B_0).

The operation count is 3n - 2 plus the number of Sklansky merges, which is the
sum of the set bits of 0 to n-2.

CMP
~~~

Each block pair is compared, and a binary tree of ``CMP_MERGE`` operations,
the reduction half of a prefix tree, combines the results with the upper group
as x. The last operation writes D_0, so the tree reuses freed handles and
needs only n temporaries. Let L = ceil(log2 n), leaf(0) = D_0 if L is even and
T_0 if L is odd, and leaf(i) = T_i for i >= 1. The spare of level l is D_0 when
l and L have the same parity, and T_0 otherwise. The handle of the group of c
positions starting at s is leaf(s) when c = 1. Otherwise, with 2^k the smallest
power of two that is at least c, it is the spare of level k when s = 0 and
T_(s - 2^k + 1) when s > 0.

1. For i = 0 to n-1: leaf(i) = ``CMP_BLOCK`` packed (A_i, B_i).
2. For l = 1 to L, with h = 2^(l-1), and for s = 0, 2h, 4h, ... while
   s + h < n: group (s, min(2h, n-s)) = ``CMP_MERGE`` packed, x = group
   (s+h, min(h, n-s-h)), y = group (s, h).

The count is 2n - 1.

MUL
~~~

The product is accumulated row by row in carry-save form. Row r adds a_r times
b, shifted by r blocks, to the column values v_k of columns r to n-1, and
passes each column's carry to the next column in the same row. A column value
is at most 6 and a block product at most 9, so v_k + P never exceeds 15. The
row ends with column r complete, and its low digit is written to D_r.

The column values of columns r+2 and up live in D_k. The value of column r+1,
whose next operation writes D_(r+1) itself, lives in V_(r mod 2). Temporaries
are grouped as P_q = T_q, L_q = T_(8+q), H_q = T_(16+q) for q = k mod 8, and
V_0 = T_24, V_1 = T_25.

Row r has w = n - r columns. The row runs a step counter t from 0 to w + 7 and
in each step issues, in this order, the operations that exist:

1. Product, for t < w and r >= 1, with k = r + t:
   P_q = ``MUL_FULL`` packed (A_r, B_t).
2. Low digit, for 4 <= t < w + 4, with k = r + t - 4. The destination is
   D_k when k = r and L_q otherwise. Row 0 uses ``MUL_LOW`` packed
   (A_0, B_k). Later rows use ``MOD4`` sum, x = V_((r-1) mod 2) when k = r
   and D_k otherwise, y = P_q.
3. High digit, for 4 <= t < w + 3 (k <= n-2), same k and sources:
   H_q = ``MUL_HIGH`` (row 0) or ``DIV4`` (later rows).
4. Merge, for 9 <= t < w + 8, with k = r + t - 8. The destination is
   V_(r mod 2) when k = r + 1 and D_k otherwise: ``IDENTITY`` sum,
   x = L_(k mod 8), y = H_((k-1) mod 8).

Products run four columns ahead of the digits and merges four columns behind them,
so several independent operations are always in the backlog, and a temporary
is reused eight columns after it was written. The count is 2n^2 - n.

Every operation of rows 1 and up that reads a value for the last time marks
both its sources (``last_x`` and ``last_y``). These are the high digit, the low
digit of column n-1 (which has no high digit) and every merge. Their sources
are a product, a column value in V or D_k that a later merge or the final low
digit writes again, and a low and a high digit. The handle map drops such a
value without a write-back once its readers have issued, so a multiply evicts
only the column values that wait for the next row. Row 0 reads the operands,
which are never marked, and ADD, SUB and CMP mark nothing.

Operation counts
----------------

.. csv-table::
   :header: Command, Operations, At n = 8, At n = 17, At n = 32
   :widths: 14 38 16 16 16

   ADD and SUB, 3n - 2 plus Sklansky merges, 31, 81, 169
   CMP, 2n - 1, 15, 33, 63
   MUL, 2n^2 - n, 120, 561, 2016

Reference model
---------------

``model/cps_ref.py`` holds the encoding, the lane function, the table and the
expansions. It runs every expansion on encrypted plaintexts under a small test
key, applying the lane function word by word and the table on decryption, and
checks each lane input for the rules above. It also checks that no operation
reads a value after its last read and that no result block is marked. Run its
tests with ``python3 model/test_cps_ref.py``.
``python3 model/cps_ref.py ops OPCODE N`` prints the 46-bit operation words (``op_t``) of one command as the RTL sends
them, with ``last_x`` in bit 45 and ``last_y`` in bit 44 (``--logical`` prints
them by logical handle), ``table`` prints the table, and ``vectors`` writes
command, operation, flush and response lines for a testbench.
