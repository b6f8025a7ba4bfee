Commands in flight, w2
======================

w2 lets the command unit accept up to four commands and start the next
command's operations while the earlier ones finish. The reason is the sign-off
goal ``bench_issue_cycles_per_block``. With one command at a time the issue
stream stopped at every command boundary for a round trip of the bootstrap
cluster and the flush. The change was specified first (commit 17d4807),
reviewed, corrected for the review's faults (ecf4373, rows CF and CU of
doc/design_review.rst), checked in a Murphi model of two commands in flight,
and then built in the reference model, the RTL and the bench (5317978,
314a3ce, f3097f2, 28001f6, 522dbb6, dda3ce2). This RTL has not been placed.

The change is held on the branch ``inflight`` (last commit 60ba367) and is
not in the RTL of main, so the documents named here (the specification, the
review table's rows CF and CU, and the models page) are the branch's. It stays
off main since it misses the goal it was made for, has not
been placed, and ``make model`` did not pass at four threads. Main's RTL,
its bench and the closure runs stay without it, and every figure below is
from the branch.

Changes
-------

* ``cps_cmd`` keeps four command words in acceptance order, checks and
  expands them one after another, asks the map to flush each one in turn and
  answers them in order. The pool field (bits 61 to 56) offsets the window,
  and a window that overlaps an operand, repeats a handle or passes
  ``POOL[63]`` is refused.
* ``cps_map`` records the writer of every handle and a result mark for the
  destinations, holds an insert that would replace another command's result
  until that response is taken, and flushes one command while the later ones
  insert. The flush visits the slots in repeated passes, writes a result back
  only once no entry reads it, and a write-back that waits reserves its bank.
  Victims, fills and dead drops no longer stop during a flush.
* ``cps_axi_registers`` performs a pool write only with no command in flight
  and ``cmd_ready`` low in that cycle and the one before, and ``cmd_ready``
  stays low while the write waits.
* The ``workload`` run is a stream of 16 commands (doc/spec.rst, Performance).
  A new run, ``inflight``, covers the review's cases, ``latency`` gained the
  command-boundary case and ``arith8`` the window errors.

Results
-------

.. csv-table::
   :header: Figure, Before, After, Run
   :widths: 40, 20, 20, 20

   Issue interval on seed 1, "132 (one 16-block multiply)", "139 (stream)", ``workload``
   "Issue interval, mean over seeds 1 to 48", "132.7 (one multiply)", 144.6, ``workload``
   "Same stream, one command at a time, seeds 1 to 16", , 147.7, ``workload +stream_depth=1``
   "Same stream, four in flight, seeds 1 to 16", , 145.5, ``workload``
   Return to issue, 12 cycles, 12 cycles (12 across a command boundary), ``latency``
   Cells at synthesis, "118,089", "127,587", ``make synth``

The stream figure and the old figure measure different windows. The old one
was the steady state inside one multiply, with no command boundary. Sent one
command at a time the stream is slower still, so the change gains about two
cycles a block on it.

Seeds 1 to 8 give 139, 143, 149, 140, 141, 142, 152 and 144, and the 48 seeds
range from 137 to 161. ``make synth`` on the RTL of dda3ce2 reports 127,587
cells, 9,498 more than the 118,089 of commit c462312 (run p6). The design holds
22,274 flops, and its chip area is 40,045.5 um2 with the macros. The added cells are the writer and
mark tables of the 128 handles with their comparators, the command queue, the
window scan's 128-bit set and the flush logic.

Where the cycles go
-------------------

On seed 1 the bench's loss probe (``tb/cps_tb_loss_check.sv``) sorts the
76,160 cycles of the window without an issue beat. No cycle waited for issue
credit.

.. csv-table::
   :header: Cause, Cycles

   "No ready entry, an operation waits at insert for readers or a write of its own command", "46,470"
   "No ready entry, an operation waits for an earlier command's response", "6,465"
   "No ready entry, an operation waits for an earlier command's readers", "1,707"
   "No ready entry, otherwise", 512
   "Gaps in blocks read at half rate (165 of 10,256 blocks)", "15,517"
   "A ready entry kept off its banks", "4,261"
   "From a ready entry to its first beat", "1,228"

The probe's lines:

::

   stream losses over 963463 cycles: 15517 inside blocks, 0 held for credit, 55154 with no ready entry, 4261 with ready entries held off their banks, 1228 from a ready entry to its first beat
   stream cycles with no ready entry: 6465 with the insert waiting for an earlier response, 46470 for readers or a write of its own command, 1707 of an earlier command

Work is not plentiful. An operation that waits at insert for its own
command's earlier readers holds the next command's operations behind it, so
commands in flight hide the flush and the first fills of the next command
but not these waits. The scheduler's own losses, half-rate reads and banks
owned by other streams, come to 2.8 cycles a block and were not changed. The
next step is to let an operation enter ahead of an earlier one that waits
when the two commands name no common handle. That changes the insert order,
so it needs a specification, a review and the model first.

Checks
------

On commit dda3ce2 the eleven bench runs passed on seed 1 and the ``workload``
run on each of seeds 1 to 48. The reference model's tests passed (36 of 36),
as did lint, the four-state simulation and the tag check's failing case.
``signoff run signoff/doradito_cps.toml --only lock,design,bench,mutants,coverage``
on commit 522dbb6, limited to four cores, passed every check it ran:

::

   PASS  bench        15 of 15 items passed, 205 s
           note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     10 of 10 items passed, 345 s
           note: lines: 99.7% by the design's own bench alone, which is what binds at a release
           note: branches: 99.6% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 1489 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

The mutants were caught 27 of 30 over all modules and 16 of 20 in control
logic. Seven survived, four of them in the new logic:

.. csv-table::
   :header: Survivor, Mutant, Finding
   :widths: 8, 40, 52

   106, "``cps_map.sv``: the writer compare of the result-mark clear stuck at 1 for handle 5", "Caught since dda3ce2. The ``inflight`` run now holds the responses until the macro is quiet, takes them one at a time, and lets a compare replace one block of a held result, so a mark cleared by another command's response lets the compare's write-back reach HBM first."
   108, "``cps_map.sv``: the condition of the result-mark clear inverted for handle 88", "Caught since dda3ce2 by the same case."
   19, "``cps_map.sv``: bit 2 of the flush's state compare stuck at 0, so a ``PEND`` handle looks ``CLEAN``", "Unobservable. A handle becomes ``PEND`` at insert, which frees its slot in the same cycle, and the flush acts only on a handle that still sits in the slot it read."
   92, "``cps_cmd.sv``: ``!flush_valid`` stuck at 1 in the skip of a refused command's flush", "Unobservable. The flush request is raised only for a command without an error, and the flush index moves on only after that request's flush ends, so the request is never up while the index points at a refused command."
   "22, 30, 98", "``cps_map.sv`` return grant slot bit 0, ``cps_dep.sv`` partner query of one entry and the y-slot load of the last entry", "As in the earlier mutant runs (runs/m1_mutants.rst). The stream also keeps at most 47 entries, so the last entries stay unused."

The same run on commit 8363c99 caught 106 and 108 and passed again, with 27 of
30 over all modules (90%) and 18 of 20 in control logic (90%). Survivors 19,
22, 30, 92 and 98 remain, for the reasons above. Bench, coverage and design
passed as before (the runs took 65 s in all). A last run on commit 4789534,
whose bench only adds the write-back count to the probe, gave the same
verdicts and survivors (bench runs 71 s in all).

The in-flight model passed in both of its runs (doc/models.rst). With
``MODEL_THREADS=4``, ``make model`` passed ``residency`` and
``residency_marks`` and stopped at the five-minute limit in
``residency_progress``, which takes 353 s on three threads, and ``pipeline``
on its own also ran past the limit on four threads. Both passed on 15 threads
before this change (doc/models.rst), and neither model changed. The return
slot proof and the datapath unit bench passed.

Not done
--------

* No placement or timing of this RTL. The map's insert check gained the
  result-mark comparison, which lies on the insert path.
* No run reads a core register while a pool write waits (row CU-5), and no
  run forces a flush write-back against a bank that another stream owns
  (row CF-4). The loss probe counts such waits: on seed 1 one of 74 flush
  write-backs in ``inflight`` waited 116 cycles, and none of 17 in
  ``workload``, where victims write most results back before their flush.
* The bench checks every result and every command's operation count against
  the reference model, but not the operation words one by one.
* The model runs two commands, not four.
