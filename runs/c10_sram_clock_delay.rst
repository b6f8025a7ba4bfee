Hold buffers after the clock tree, c10
======================================

The clock stage repairs hold at FF with a 10 ps margin, and that repair has
put between 5,500 and 7,100 buffers into every run since s1. Run c10 is the
release run's clock stage (a fresh clone, commit 7311b81, on the same
placement as s5) after the change below. The figures before the change come
from the same stage at commit 2a2831b.

Where the buffers go
--------------------

Each hold buffer was traced back through its chain to the first cell that
is not a hold buffer, on the clock stage's database at commit 2a2831b
(5,529 buffers in 3,074 chains):

.. csv-table::
   :header: Chain starts at, Buffers, Share
   :widths: 50, 12, 12

   "Bank SRAM read data (``fakeram7_256x256``)", "2,657", 48%
   "of which bank 0", "1,580", 29%
   "Input ports (``hbm_fill_data`` 693, ``bsr_data`` 300, AXI 190, ``cmd_data`` 86, others)", "1,324", 24%
   "Buffers of placement repair (``BUFx2``)", 742, 13%
   "Register outputs to scan inputs (shift paths)", 397, 7%
   "Other register outputs", 342, 6%
   "Other logic", 67, 1%

Scan shift paths take 7% of the buffers, not most of them, as run s1 did.
The input ports get theirs from the port budgets, whose minimum input delay
is 0 ps at the mean clock arrival, so every port register that is clocked
later than the mean needs the difference as delay. That follows from the
specification's budgets and is left as it is.

Bank 0's read data took 1,580 buffers, 6 for every bit of its 256-bit word.
Its SRAM clock led the registers that launch into it by only 52 ps at FF on
the twin of ``clk_spine1``, short of the 55 ps that the clock stage asks
for (50 ps in DR-7 and a 5 ps margin), so the stage moved it to the twin of
``clk_spine0``, one step earlier on the trunk. There it led by 194 ps. The
read data leaves the SRAM as early as its clock, while its capture
registers are clocked from the taps, so lead beyond what the SRAM needs
turns into hold delay on its 256 read paths. In s5's clock
stage, with the box-centred taps, bank 0 had stayed on the ``clk_spine1``
twin at 60 ps.

Change
------

After the twin moves, an SRAM clock that leads by more than 100 ps at FF
gets ``BUFx2_ASAP7_75t_R`` buffers ahead of its clock buffer, one at a time,
until the lead is at most 100 ps; a buffer that would take the lead below
55 ps is taken out again (commit 7311b81)::

   u_datapath.g_bank\[0\].u_bank.u_memory.u_macro delayed by 8 buffers to a lead of 98 ps at FF
   u_datapath.g_bank\[0\].u_bank.u_memory.u_macro leads its launching registers by 95 ps at FF

Result
------

.. csv-table::
   :header: "Clock stage, release run", "2a2831b", "7311b81 (c10)"
   :widths: 50, 20, 20

   Bank 0 SRAM lead at FF (ps), 194, 95
   Hold buffers, "5,529", "3,922"
   Endpoints failing hold before the repair, "2,648", "2,185"
   Cells at the end of the stage, "128,811", "127,212"
   "Worst setup at SS (ps)", -116.8, -116.8
   "Worst hold at FF after repair (ps)", +1.4, +1.4
   "clk earliest / mean / latest at SS (ps)", 354.4 / 406.3 / 441.6, 354.4 / 406.3 / 441.6

.. image:: runs_c10_clock_tree.png
   :width: 600
   :alt: Clock latencies of clk at the slow corner after c10's clock stage

The change takes 1,607 hold buffers (29%) out of the stage and leaves the
core tree, setup and hold as they were. It gives 2,335 fewer hold buffers
than s5's clock stage (6,258).

Global routes
-------------

The release run's global routing stage (commit e68821b, 2,678 s) on c10's
clock tree left no overflow and repaired setup from -82.6 to -16.1 ps (TNS
-0.10 ns) and hold to -1.2 ps at FF, with 325 hold buffers against s5's 43.
Its clock report at the global routes reads ``clk`` 251.0 / 303.2 / 333.0
ps at SS (s5 243.4 / 297.4 / 335.0). Bank 0's SRAM lead came out far below
the clock stage's figure::

   sram                                                slow_ps  fast_ps lead_slow lead_fast hold_fast
   u_datapath.g_bank\[0\].u_bank.u_memory.u_macro        307.2    163.6    -54.2      2.5      9.2
   u_datapath.g_bank\[1\].u_bank.u_memory.u_macro        180.5    115.2     72.7     51.0     46.8

From the clock stage to the global routes every register's latency at FF
fell by about 100 ps, since the clock stage estimates clock wires with
M5's resistance and the resistance-aware global routes put the trunk higher, while bank 0's SRAM clock, which
runs through cells near the clock pin, fell by 13 ps. The lead of 90 ps at
the end of the clock stage therefore became 2.5 ps, short of DR-7's 50 ps,
and the hold repair on the global routes covered bank 0's SRAM inputs
instead (hold slack +9.2 ps there). In all, 4,247 hold buffers were
inserted up to the global routes, against 5,529 in the clock stage alone
before the change, whose global routes were not run.

Detailed routing, stopped
-------------------------

The release run's routing stage (``make route`` in the clone, flow of commit
ab9e0ad, 8 threads) moved 566 of 617 instances off router window edges and
routed in detail. It came down as s5's did for ten iterations and then
stalled, while each iteration took 17 to 20 minutes:

.. csv-table::
   :header: Iteration, 0, 3, 6, 9, 12, 13, 14, 15, 16, 17, 18, 19
   :widths: 16, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7, 7

   Release run, "61,065", "3,661", 550, 268, 205, 187, 175, 173, 173, 173, 163, 163
   s5, "61,051", "3,215", 194, 63, 22, 1, 1, 1, 0, , ,

The stage was stopped by hand in iteration 20, after 3 h 50 min, since it no
longer converged and no database of it could be finished in the session. At
iteration 10, 187 of its 226 markers lay in one patch of about 10 x 20 um (x
65 to 75 um, y 225 to 245 um): metal spacing on M1 to M3, shorts and
end-of-line keep-outs on M2 to M5. That patch holds 934 cells at about 49% of
its area in s5 and in this run alike, so the placement there did not change.
The global routes ended with no overflow. The congestion report that the
global router wrote before its extra iterations removed the overflow lists
12 gcells over by one or two tracks, 10 of them on the trunk net
``clk_spine1_out``: three at x 61 to 71 um, y 254 um, just north of the
patch, and seven at x 113 to 121 um, y 250 to 254 um. Whether the trunk's
wires, placed by the clock stage of commit 894c30d and not as in s5, crowd
the patch was not traced.

Not done
--------

* The release run's detailed routing did not converge (above); its cause
  was not traced past the patch and the overflow beside it.
* The ceiling of 100 ps is set at the clock stage's estimates, which the
  global routes move by about 90 ps for bank 0, and extraction moves the
  register latencies back by about 50 ps (s5: 249.2 ps mean at FF
  extracted against 195.7 ps on the global routes). A ceiling that gives
  DR-7's 50 ps after extraction has to be set from an extracted lead, which
  this run does not have yet.

* The bank read data of banks 4 to 7 still take 129 to 327 buffers each at
  leads of 58 to 87 ps. Their capture registers' clock arrivals were not
  traced, so the cause of that spread is not known.
* Figures are at the clock stage's placement estimates. The routed and
  extracted result comes with the release run's later stages.
