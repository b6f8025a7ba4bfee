Constant registers, r1
======================

r1 changed the RTL after the freeze. The reason is the sign-off rtl check
(``doradito_cps:rtl`` in ``signoff/pending``). On the netlist of the frozen
RTL, with the state encoding kept and register arrays mapped before the memory
passes, no register's next state differed, but thirteen registers of the RTL
had been turned into constants by synthesis, and the payload SRAM input
``wd_in[5]`` was left unmatched. The thirteen were
``u_sched.residency.tag_pending_data_q[0..10]`` and payload bit 5
(``u_sched.dependency.insert_payload[5]`` and
``payload_memory.write_data[5]``, which is weight b bit 0). The change is in
``rtl/cps_pkg.sv``, ``cps_cmd.sv``, ``cps_map.sv``, ``cps_dep.sv`` and
``cps_sched.sv`` (commit f9a0ded).

Cause and fix
-------------

Returns always win the tag bus, so the return producer's pending flag was
never set and its held tag was loaded every cycle but never read. The pending
flag and the held tag now exist for fills and victims only.

The command unit gives every operation weight b 1 and the constant 0. The op
register in ``cps_cmd``, the holding register in ``cps_map`` and the payload
write register in ``cps_dep`` each carried these ten bits, one of them always
1. The command unit now drives both fields of ``op_t`` as constants, the map
holds only the fields that change and passes the destination, function and
weight a to the backlog, and the backlog ties weight b and the constant into
the payload word at the SRAM. The word keeps its layout and the issue reads
both fields back from the macro, so ``op_t``, ``payload_t``, the reference
model and the datapath are unchanged. The two mark bits of the op register
were loaded from one signal and are now one register.

Synthesis
---------

Both netlists come from ``make synth`` (flow of commit cf50604). The log
counts come from ``grep 'Setting constant' build/doradito_cps/logs/synth.log``.
The named bits come from a copy of ``flow/synth.tcl`` that writes the design
after the register arrays are mapped and again before flop mapping, and
matches every register bit of the RTL to a flop of the netlist. That copy
is not kept in the repository.

.. csv-table::
   :header: Figure, Frozen RTL (cf50604), r1 (f9a0ded)
   :widths: 50, 25, 25

   Cells at synthesis, "118,089", "118,356"
   Flops at synthesis, "21,475", "21,475"
   Register bits of the RTL, "23,690", "23,613"
   "'Setting constant' lines in the log", "2,192", "2,127"
   "of which to 1", 4, 1
   Register bits turned into 0, "2,124", "2,062"
   Register bits turned into 1, 4, 1

The flop count does not change, because every register removed was already
gone from the netlist. The 267 more cells come from ABC's mapping of the
changed logic.

Before the change, the bits turned into 1 were ``op[13]`` (the op register's
weight b bit 0), ``u_sched.dependency.insert_payload[5]``,
``payload_memory.write_data[5]`` and ``u_cmd.logical_dest[6]``,
``tag_pending_q[0]`` was turned into 0 and ``tag_pending_data_q[0..10]`` were
removed. After it,
no bit of the fields that r1 touches is turned into a constant, and no
register is turned into a constant that was not one before. These remain, the
same before and after:

.. csv-table::
   :header: Register bits, Value, Why
   :widths: 40, 8, 52

   "``u_sched.dependency.age_q``, 2,016 bits", 0, "The half of the age matrix below the diagonal, which the ``LATER`` mask clears"
   "``product_carry[1:0]`` of each lane, 16 bits", 0, "The low carry bits of the carry-save array"
   "``cmd_rsp_data[15:9]``, 7 bits", 0, "Reserved response bits"
   "function number bits 2, 6 and 7 in ``logical_func``, ``op_func``, the map's and the backlog's copies, 12 bits", 0, "No function number that the command unit uses sets them"
   "weight a bits 1, 3 and 4 in the op, map and backlog registers, 9 bits", 0, "Weight a is 1 or 4"
   "``free_index_q[6]``, ``write_index_q[6]``", 0, "The index is sized for the largest legal depth"
   "``u_cmd.logical_dest[6]``", 1, "A destination is always of kind D or T. The register is loaded whenever the op register is free, in reset too."

Checks
------

The test suite (``make test``) ran on the RTL of commit f9a0ded, 16 of its
17 steps passing. The bench passed its 14 items (132 cycles per block, 12
cycles from return to issue), coverage passed (99.7% of lines, 99.5% of
branches), and the mutants check passed with 28 of 30 over all modules
(93.3%) and 19 of 20 in control logic (95%). The flow through placement, its
checks and failing cases, the scan shift simulation and ``signoff run
--early`` passed. The return slot proof failed in that run because its
wrapper still had the old map ports. With the wrapper fixed in the same
commit, ``make formal-return-slot`` passed on its own (k-induction), and the
suite was not run again as a whole.

The mutant draw changed with the RTL, and survivor 28 of the earlier draws is
back: entry 33 reports the bank of entry 49's x source in its partner answer.
The same fault, made by hand in a copy of the frozen RTL and of r1, passes
the ``partner`` run on both, cycle for cycle the same, so the change did not
make it harder to catch. The directed case of the ``partner`` run stopped
reaching it with the slot policy of w1. The early partner query of T_1 now
goes out before D_3's set tag, and the victim policy keeps a bank with both
slots free when T_1 lands, so no answer from entry 33 is used. Spacing the
returns 400 cycles apart lets the query see D_3, but a free bank pair still
decides the slot. A directed case that leaves no free bank pair under the
present victim policy is still needed, and survivor 28 stays open until then.
The slot probe of the coverage build does not catch the fault in the
``partner`` run either. Commit 2cfdb96 added such cases to the
``partner`` run, which catches survivor 28 in run m9 (runs/m1_mutants.rst).

RTL check
---------

The rtl check was run on the synthesized netlist of f9a0ded ahead of any
layout. A netlist-only database was written with OpenROAD (``read_verilog``,
``link_design``, ``write_db``), and a copy of ``signoff/doradito_cps.toml``
under ``build/`` pointed ``files.odb`` at it. A file that includes the
project's configuration cannot do this, because an included file's
``files.odb`` cannot be set again. ``signoff run ... --only rtl`` then
printed::

   PASS  rtl          7 of 7 items passed, 1058 s
           note: compared only with scan_en = 0
           note: not a full proof: 2 of 69540 compare points rest on 20000 random cycles (u_datapath.g_lane[0].u_lane.product_sum[31], u_sched.residency.request_kind_q[1])

The same check was not rerun on the netlist of the frozen RTL in this way.
Its thirteen constant registers are those of the sign-off report named
above.

The test suite's placement of this RTL reads -24.4 ps (TNS -0.89 ns) with
ideal clocks, worst at the handle map's state register, against -14.0 ps
(TNS -0.11 ns) in run p6 of commit c462312. The logic in front of that
register is logically unchanged, and the difference has not been looked into. The RTL
has not been taken further than placement, and no gate-level simulation or
whole sign-off run of it has been made.
