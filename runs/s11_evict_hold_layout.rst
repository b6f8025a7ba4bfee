New layout of the evict hold fix, s11
=====================================

s11 is the layout of the RTL with the evict hold fix (commit 9a5e08d) and the
power grid with M7 straps every 10.8 um (commit 4bf4353). It started from an
empty build folder at commit b2ce241, with ``make final`` on eight threads.
Later commits change only the testbench and the documents, so a fresh clone
rebuilds the same stages.

Reason
------

The RTL change holds back the HBM request of an evict whose bank still holds
the last issue word under a credit hold, and lets a result's drain pass it. It
adds an 8-bit register and a few gates to the handle map. The grid change
answers the static drop budget at the 0.63 V supply, which sign-off now
judges at the SS corner.

Placement
---------

.. image:: runs_s11_place.png
   :width: 240

::

   synth done in 661 s
      118250  3.9E+04 cells
   place done in 831 s
   place: 121062 cells, 18012.2 um2 of cells
   worst slack max -22.39
   tns max -769.16

.. csv-table::
   :header: Figure, s10's RTL (r1), s11
   :widths: 40, 30, 30

   Cells at synthesis, "118,356 (77a9668, this machine)", "118,250"
   Cells placed, "121,021", "121,062"
   Worst setup slack at placement, -24.4 ps, -22.4 ps
   Total negative slack at placement, -0.89 ns, -0.77 ns

The failing endpoints are the handle states and slot handles of the map's
insert path, as in every placement since run p4. A placement of a first draft
of the fix, which released the banks for every stream only when the last word
had left them, read -16.2 ps and -0.06 ns on the same grid. Placement moves
the worst slack by some 10 ps between such small RTL changes. Global placement ended at an overflow of 0.194 as in earlier
runs.

Clock tree
----------

``make cts`` took 4,495 s::

   worst slack max -122.75
   tns max -28097.61
   worst hold slack at the fast corner 2.39

.. csv-table::
   :header: Figure, c10 (release run s10), s11
   :widths: 40, 30, 30

   Worst setup slack after the tree, -116.8 ps, -122.8 ps
   Total negative slack after the tree, -12.51 ns, -28.10 ns
   Worst hold slack at FF, +1.4 ps, +2.4 ps
   Least SRAM clock lead at FF, , "50.3 ps (payload SRAM)"

The worst endpoints are the enables of the return FIFO's leaf clock gates
(entry 6). Setup is repaired on the global routes in the next stage.
All ten SRAMs lead their launching registers by at least 50.3 ps at FF in the
stage's own report. Global routing was running at this commit.

Not yet done
------------

Detailed routing, the repair and ECO stages, the final database and the
whole sign-off run. The static drop at the SS corner, the router's view of the
denser M7 straps and every timing figure after the tree are therefore open.
