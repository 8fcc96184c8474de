Hold of soft_ready in the slow timing model
===========================================

The views check of release 3.0 failed on one port. The slow model gives the
hold check of ``soft_ready`` 0.6310 ns of slack, and the routed block 0.6511
ns, which is 0.0200 ns apart against a tolerance of 0.010 ns. The fast
model is 0.0083 ns tighter on the same port. Every other compared port of
both models lies within -0.0051 and +0.0001 ns of the block. This record
traces the difference on the final layout of 52c5787 with its slow
parasitics (and, below, at the fast corner), in sessions that load one
corner alone and read the model constraints of the hand-off, as the
hand-off does.

The hold arc of an input in the model is the largest margin over the paths
from that input, where the margin is the capture clock latency, less the data
delay, plus the library hold time. The block's margin is taken from the timer's
path report with the port's input delay set to 0 ns and clock reconvergence
pessimism removal off, as the views check times the block, so both count the
same quantity. With the reference pin's clock arrival of 1.8088 ns as the port's
arrival and the 0.050 ns hold uncertainty, a margin 0.0200 ns larger gives
exactly the model's 0.0200 ns less slack.

Paths
-----

The block's worst hold paths from ``soft_ready`` all run through the hold
buffer and the port's input buffer into the traceback's output queue, whose
clock passes the traceback's clock gate and arrives at 2.0544 ns:

::

   u_traceback/queue_count[0]  falling  data 0.7107 ns  hold -0.2360  margin 1.1077
   u_traceback/queue_count[0]  rising   data 0.7427 ns  hold -0.2360  margin 1.0757
   u_traceback/queue_count[2]  falling  data 0.7904 ns  hold -0.2337  margin 1.0305
   u_traceback/queue_count[2]  rising   data 0.7285 ns  hold -0.2423  margin 1.0838

After the input buffer, the path to ``queue_count[0]`` runs through a
nand2, an xnor2, a nor2 and an a21o, and the path to ``queue_count[2]``
through an o21ai, an a21oi and an or2.

Runs
----

Each row is one model written in a session of its own, with the change
named, against the block's worst margin under the same change. Margins are
in ns, at 0 ns transitions, falling and rising input.

==================================== ================= ================= ====================
session change                       model             block             model less block
==================================== ================= ================= ====================
none                                 1.1277 / 1.0957   1.1077 / 1.0838   +0.0200 / +0.0119
the a21o before ``queue_count[0]``   1.0305 / 1.0838   1.0305 / 1.0838   0.0000 / 0.0000
disabled
the xnor2 made an inverter by case   1.0682 / 1.0838   1.0544 / 1.0838   +0.0138 / 0.0000
analysis on its other input
==================================== ================= ================= ====================

In the first row the rising margin is set by ``queue_count[2]``. The
rising path to ``queue_count[0]`` (block 1.0757) would read 1.0957 with the
same 0.0200 ns offset, which is the model's figure.

With the a21o in front of ``queue_count[0]`` disabled, the model equals the
block to 0.0001 ns on both edges, now set by ``queue_count[2]``. The offset
therefore belongs to the paths into ``queue_count[0]``, while the paths into
``queue_count[2]`` from the same port, through the same hold buffer and
input buffer, are modelled exactly. With the xnor2 held unate the offset
falls to 0.0138 ns but stays.

The same two sessions at the fast corner, on the fast parasitics:

==================================== ================= ================= ====================
fast corner, session change          model             block             model less block
==================================== ================= ================= ====================
none                                 0.6121 / 0.6006   0.6038 / 0.6006   +0.0083 / 0.0000
the a21o before ``queue_count[0]``   0.5750 / 0.6006   0.5750 / 0.6006   0.0000 / 0.0000
disabled
==================================== ================= ================= ====================

There the falling margin is set by ``queue_count[0]`` and the rising one by
``queue_count[2]``, and the offset is again confined to the first.

Diagnosis
---------

The router's timing-model writer gives the data paths into
``u_traceback/queue_count[0]`` 0.014 to 0.020 ns less delay than the timer
of the same program reports for those paths in the same session. The writer
is a built-in command, so the project cannot change how it computes the
paths. The error is on the safe side: the chip sees 0.020 ns less hold slack
on ``soft_ready`` than the block has. The constraints, the layout and the
check were left as they are, and the item stands in signoff/pending under
``views_soft_ready_hold`` with a reason that starts with 'tool:'. No other
port of either model is off by more than the tolerance.

Not checked
-----------

- The stage inside the xnor2, nor2 and a21o chain where the writer departs
  from the timer was not found; the experiments stop at the two changes above.

Release 4.0
-----------

The item was checked again on release 4.0's views, built from a fresh clone
of b4fe895 (``make handoff`` and ``make check-views``). There the slow model
gives the hold of ``soft_ready`` 0.0066 ns less slack than the block and the
fast model 0.0030 ns less, both within the 0.010 ns tolerance, and the
check passes on every port of both models::

    model slow behind sg13g2_buf_4: 228 input checks, -0.0066 to +0.0008, worst at soft_ready hold
    model fast behind sg13g2_buf_4: 228 input checks, -0.0049 to +0.0003, worst at soft_ready hold
    check views: pass

The row ``views_soft_ready_hold`` therefore leaves signoff/pending. The
writer's departure from the timer was not traced further, so it may return
on another layout, where the check would show it again.
