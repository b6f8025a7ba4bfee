Mutation runs, m1 and m2
========================

``signoff run signoff/doradito_cps.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic and runs the bench on each. m1 ran
the nine bench runs on commit e461dc8 (414 s). m2 ran the ten runs,
``partner`` included, on commit f04e75e with the bench of 00e667b (about
650 s). Both passed the bars of 85% and 70%.

.. csv-table::
   :header: Run, All modules, Control logic, Survivors

   m1, 26 of 30 or better, 19 of 20 or better, "21, 22, 29, 98"
   m2, 27 of 30 (90%), 18 of 20 (90%), "21, 22, 29, 91, 98"
   m3, passed, passed, "21, 28, 98"
   m4, 28 of 30 (93.3%), 19 of 20 (95%), "21, 28, 98"
   m5, 28 of 30 (93.3%), 19 of 20 (95%), "21, 28, 97"
   m6, 28 of 30 (93.3%), 19 of 20 (95%), "21, 28, 97"
   m7, 29 of 30 (96.7%), 19 of 20 (95%), "21, 97"
   m8, 28 of 30 (93.3%), 19 of 20 (95%), "21, 28, 97"
   m9, 29 of 30 (96.7%), 19 of 20 (95%), "21, 97"

The survivors, as the tool prints them, and what was found for each:

.. csv-table::
   :header: Survivor, Mutant, Finding
   :widths: 8, 40, 52

   21, "``cps_map.sv``: bit 0 of ``return_grant_slot_q`` stuck at 0", "Unobservable, proved in m6. A grant that uses this register always comes from a bank with both slots free, whose lowest slot is even. A grant that waited for the partner query uses another register."
   22, "``cps_dep.sv``: ``valid_q[i] & match_x[i]`` stuck at 1 in ``partner_of_entry``", "Changes only which slot a fill or return lands in, for one entry. The partner run catches a partner query forced to zero for every entry, but a fault in one entry shows only when the single free slot outside the partner's bank sits in the wrongly reported bank."
   29, "``cps_dep.sv``: bit 4 of a constant inverted in ``slot_x_q[i]`` in ``partner_of_entry``", "As survivor 22, for entry 33 reading entry 49's bank."
   28 (m3), "``cps_dep.sv``: bit 4 of a constant inverted in ``slot_x_q[i]`` in ``partner_of_entry``", "The same kind of fault as survivor 29, drawn at a different entry after the RTL moved. Caught at the ports by the ``partner`` run in m7, missed in m8 and caught again from m9 by its cases with no free bank pair."
   91, "``cps_first_set``: ``lower.lower.found`` stuck at 0 in the dirty-victim finder", "Hides dirty handles 0 to 31 from the victim finder. The slots run now ends with a 16-block ADD whose results and temporaries lie below handle 32 and fails unless some are evicted before the command ends (commit 1088640). A hand-made copy of the RTL with bits 31 to 0 of the finder's request zeroed, which acts like this mutant, hangs there on seeds 1 to 3. The tool's own mutant has not been rerun."
   98, "``cps_dep.sv``: the y-slot load of entry 63 stuck", "Unreachable at a depth of 64. No command keeps more than 47 entries waiting, so entries 47 to 63 are never written (m6). The highest entry used in any run was 46."
   97 (m5), "``cps_dep.sv``: the y-slot write of entry 63 after ``if (insert_mask[i])`` stuck at 0", "The same entry as survivor 98, named ``slot_y_q[6'h3f]`` in the mutated netlists of m5 and m6. Unreachable for the same reason."

In m3, survivor 91's kind no longer survives. The partner-query survivors
(22, 28, 29) still need better tests. The design and the draw stay as they
are.

m4 ran on commit 2b8df49, after a probe in a second build of the bench
started to check every fill and return placement and every partner answer
against the rule of the specification. Six hand-made copies of the RTL with
one entry's partner term broken (entries 0, 5, 33 stuck at 1, entries 1, 33,
40 reading another entry's slot) each fail the probe and pass the plain
bench. The probe runs only under the coverage check, since the mutants check
simulates a flattened netlist in which the probe's binds find no scheduler,
so survivor 28 still survives the tool's own draw. Catching it at the ports
would need 34 or more waiting backlog entries in a case where the bench can
tell that a half-rate block was avoidable.

m5 ran on commit e5910a0, with the last-read marks, the evict port register
and the return FIFO thermometer merged. Its survivor 97 is the y-slot load
at insert in ``cps_dep.sv`` (``slot_y_q`` stuck at 0 after
``if (insert_mask[i])``), the same kind as 98 in m1 to m4. The tool's note
does not name the entry, so it is not confirmed that it is entry 63 again,
and 97 stays open. The CI rehearsal of commit b2df1ca drew the same three
survivors (mutants passed in 427 s). Survivor 21 is believed unobservable
for the reason above, which has not been proved.

m6 ran on commit 350c336 (mutants passed in 852 s on three cores) and drew
the same three survivors as m5. Two of them are now shown to be
unobservable, and they stay listed with that reason. The bench check of the
same commit passes its ten runs in 25.5 s together and prints the same two
figures (133 cycles per block, 13 cycles from return to issue).

Survivor 97 stops a write of entry 63, which the mutated netlist names. An op
enters the backlog only after every earlier op that writes or reads its
destination has issued, and an op issues only after the ops that produce its
sources. ``tb/backlog_peak.py`` counts these ops for every op of the reference
model's commands (the four opcodes at 8 to 32 blocks) and finds at most 47
entries waiting at once, for ADD or SUB at 32 blocks. Commands run one at a
time, and each ends with an empty backlog. Entries 47 to 63 are therefore
never written, however long the credits are withheld or the fabric stalls,
because neither lets an op past a destination that is still pending. The bound
is reached when nothing issues, since the first 47 ops of those commands write
distinct handles that no earlier op reads. The ``arith32`` run now reads the
backlog count in ``STATUS`` through each 32-block command and fails above 47
(it reads 47), and the slot probe fails when more than 47 entries are valid in
any cycle. With the bound lowered to 46, both checks fail.

Survivor 21 is proved by ``tests/formal/return_slot_even.sby``, which you run
from the repository root::

   sby -f tests/formal/return_slot_even.sby -d build/formal/return_slot_even

It shows on ``cps_map`` by k-induction (smtbmc z3, about 25 s) that every
write grant whose slot comes from ``return_grant_slot_q`` names an even slot.
``cps_return`` loads its slot on every grant but writes a bank only in its
write state. The map gives a drain grant only after the result before it has
been written, when ``cps_return`` is idle, so a drain grant moves it to the
drain state, and the next write grant replaces its slot before any bank write. Bit 0
of the register therefore never reaches a bank. The same proof without the
exception for grants that waited for the partner query fails its induction
step, as it must.

Survivor 28 makes entry 33 report the bank of entry 49's x source instead of
its own, and entry 49 is never used. Entry 33 is used only by ADD and SUB at
23 blocks or more, and only by their op 33 or a later op. Every such op reads
results, which land by return or, after an eviction, by fill. The fault does
show at the ports. A hand-made copy of the RTL with it passes all ten runs,
and its ``arith32`` run sends 8 of the 169 blocks of the 32-block SUB at half
rate against 2 for the RTL. The bench cannot fail on that count, because
the rule allows half-rate blocks where every usable slot lies in a partner's
bank, or where the reading entry arrives after both sources are placed, and
the ports do not show which case applies. A port-level test needs a directed
case in which a result for entry 33 lands while no bank has both slots free
and a usable slot lies outside the partner's bank. The slot probe catches the
fault in the coverage check (the copy fails ``arith32`` and ``reset_axi`` with
a wrong partner answer).

m7 ran on commit 9276d06 (mutants passed in 735 s on three cores), after the
``partner`` run gained that directed case, and survivor 28 is caught there.
The case runs a 32-block ADD whose operands overlap (B_i is A_(i+1)), so the
fills come leaf by leaf. With no credit, the first 47 ops take entries 0 to
46, and the fabric stops after twelve fills. Four blocks are then sent, and
the cluster model holds their results and returns the newest first. D_3 lands
in slot 1 beside A_0, which is dropped to keep four slots free, so when T_1
lands, slots 3, 5 and 15 are free outside the bank of D_3. The rule keeps T_1
out of that bank, and the run fails unless the first block for T_2 (op 33,
from D_3 and T_1) is sent at full rate. In the mutant, entry 33 reports
bank 7 (entry 49's x slot from its all-ones start), T_1 takes slot 0, and the
block is sent at half rate. The case catches a wrong answer from entry 33
unless the wrong bank is bank 0, and it rests on the present choice of the
lowest usable slot and of the lowest-numbered handle for fills and victims.
The ``partner`` run now takes about 1.5 s, and the ten runs 29.7 s together
on a loaded machine. The bench and coverage checks of 9276d06 pass.

The two survivors left, 21 and 97, are unobservable for the reasons above.

m8 ran in the test suite on commit f9a0ded, whose RTL change (run r1)
changed the draw. Survivor 28 is again entry 33 reporting the bank of entry
49's x source. The directed case of the ``partner`` run no longer reaches it
since the slot policy of w1, on the frozen RTL as well, and a new case is
still needed (runs/r1_constant_registers.rst, Checks).

m9 ran on commit 2cfdb96 (RTL of de5a4ee, mutants passed in 707 s on four
cores), after the ``partner`` run gained two cases that leave no free bank
pair when T_1 lands. Survivor 28 is caught there (``test=partner``), and
the survivors left are 21 and 97. Each case runs the 32-block ADD of the
case before it, with twelve fills and four blocks. Its results then come
back one at a time, hundreds of cycles apart, and two fills of the next
leaves are let through between them. D_3 and the two fills take the three
free bank pairs, D_3 the lowest in one case and the second lowest in the
other, so when T_1 lands every usable bank holds a slot and the bank of D_3
still has one free. The rule keeps T_1 out of that bank, and the run fails
unless the first block for T_2 is sent at full rate.

A hand-made copy of the RTL in which entry 33 reads ``slot_x_q[49]`` in
its partner term gave these results in the ``partner`` run:

.. csv-table::
   :header: Build, Start of the unused entries, Bank of entry 49, D_3 first, D_3 second, Run

   copy, zeros (default), 0, full rate, half rate, fails
   copy, all ones, 7, half rate, full rate, fails
   copy, random (seeds 1 to 6), "6, 7, 4, 0, 6, 2", half rate except seed 4, half rate on seed 4, fails on every seed
   RTL, zeros and all ones, , full rate, full rate, passes

The tool's run for survivor 28 starts from all ones and fails in the case
with D_3 first::

   partner: 14 fills, D_3 before the fill of the next leaf, T_1 landed at cycle 75488
   partner: first block for handle 125 (T_2 from D_3 and T_1) sent at cycle 79075, half rate
   BENCH FAIL cycle 79075: T_1 was placed in the bank of D_3 with no free bank pair while slots in other banks were free

A bench built with the probes, as the coverage check builds it, fails the
copy in the ``partner`` run too, with a wrong partner answer for T_1. On
the RTL, ``signoff run --only design,bench,coverage`` passes (99.7% of
lines, 99.5% of branches), and the ten runs of the plain bench took 38.1 s
together there and 35.6 s in a run of the bench alone. That is close to the
40 s budget. The ``partner`` run takes about 3 s, half of it in the two new
cases (76,638 of its 146,098 cycles). Each case checks the handle of each
result that it returns alone, and a copy of the bench that expected D_2 in
place of D_3 failed on that check. A fill count other than the one planned
fails its own check or stalls the case until the watchdog ends the run.
Only the stall was seen, in the same copy.

The cases rest on the map taking the lowest usable slot and filling the
lowest-numbered handle first, as the case from m7 did. Whether T_1 finds
no free bank pair is not visible at the ports, so a later change of the
victim or slot policy can again leave a free pair, and the cases would then
pass without using the partner answer. The debug trace that showed the
placements (D_3 in slot 0 or 2, T_1 in slot 3 or 1 beside a fill, with
partner banks 00000001 or 00000010) is not part of the repository.
