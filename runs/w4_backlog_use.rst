Backlog use, w4
===============

w4 looked at why the backlog never holds more than 47 operations, so that its
entries 47 to 63 serve nothing at the depth of 64. It changed no RTL.

Cause
-----

An operation enters the backlog only when its destination is ``HBM``,
``CLEAN`` or ``DIRTY`` with no readers (specification, Handle residency and
readiness), and commands run one at a time. Every expansion writes its
temporaries and destinations again while earlier operations still read them,
so a command keeps at most as many operations waiting as lie between such a
write and the readers it waits for. ``tb/backlog_peak.py`` bounds this from
the reference model's expansions at every length from 8 to 32 blocks::

   backlog_peak: ADD at most 47 entries waiting (n=32)
   backlog_peak: SUB at most 47 entries waiting (n=32)
   backlog_peak: CMP at most 33 entries waiting (n=32)
   backlog_peak: MUL at most 31 entries waiting (n=32)
   backlog_peak: 47 of 64 entries at most, SUB n=32
   backlog_peak: a writer entering past its destination's readers would raise it to 63, SUB n=32

The bench holds the same bound. ``arith32`` reads ``STATUS`` through each
command and the slot probe counts the valid entries in every cycle, and both
fail a run in which more than 47 entries are valid. Every bench run of the
test suite passes with that bound.

Mends weighed
-------------

.. csv-table::
   :header: Mend, Most entries used, Cost, Source
   :widths: 34, 20, 30, 16

   "None (insert rule as built)", "47 (ADD, SUB), 33 (CMP), 31 (MUL)", , ``tb/backlog_peak.py``
   "Commands in flight, four accepted", 47, "9,498 cells at synthesis", "run w2 (branch ``inflight``)"
   "A writer enters while its destination has readers, a later reader of that destination waits for the older readers to issue", "63 (ADD, SUB), 33 (CMP), 34 (MUL)", "A destination comparator in every entry and a release tag on the tag bus", ``tb/backlog_peak.py``
   "Renaming every write", "the depth", "A version bit in every handle of the tag bus and the entries, and a second HBM copy of a renamed handle", "stream model of run w3 (branch ``inflight``)"

Commands in flight were built and measured in run w2, and the stream still
kept 47 entries at most, because an operation that waits at insert holds the
next command's operations behind it. The writer rule was only modelled. It
would use 63 of 64 entries for the adds, and the multiply of the workload
would still keep 34, so a depth of 112 would add nothing over 64. Renaming is
the only mend that fills the backlog at every legal depth, and it changes the
handle map, the tag bus and the HBM layout of handles, which the 128-handle map
of the specification does not provide. None of these was put into the RTL.

Result
------

The figure stands as a miss: 47 of 64 entries can be used. It is listed in
the specification (Units, Core area), the design review (row R3-1), the
README and ``signoff/pending``. The bench keeps its bound of 47
(``BACKLOG_PEAK``) as the figure of this miss.
