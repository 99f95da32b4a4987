hold-kinds-2: routed hold margins by kind of path on release 2.0's top
=======================================================================

The routed repair's hold margins (50 ps, with 20 ps more at the sub-band
captures and 45 ps more at the group inputs) were set from one layout's
comparison, release 1.0's (run ``hold-kinds-1``). ``make hold-kinds`` was
run again on release 2.0's top as run ``closure-4`` laid it out, against
that run's whole sign-off of the top, in 11 seconds:

::

    make hold-kinds THREADS=4       (HOLD_SIGNOFF=build/signoff/sfb_top)
    matched endpoints	27166
    worst path from another start point	563
    only in the layout (func)	0
    only in sign-off (func)	0

d is the layout's hold slack at the fast corner, on the repair's
extraction, less sign-off's, endpoint by endpoint. "Near" counts the
endpoints whose layout slack was under 0.25 ns.

.. list-table::
   :header-rows: 1

   * - Kind of path
     - Mode
     - Endpoints
     - d min / median / p99 / max (ps)
     - Near (d max, ps)
     - Worst sign-off (ns)
     - Margin in the flow (ps)
   * - scan links in the top
     - func
     - 6,475
     - -32 / 3 / 37 / 107
     - 5,988 (41.4)
     - 0.076
     - 50
   * - scan links in the top
     - shift
     - 6,497
     - -65 / 3 / 39 / 118
     - 5,993 (41.4)
     - 0.076
     - 50
   * - scan links into groups
     - shift
     - 32
     - -8 / 6 / 93 / 93
     - 0
     - 20.320
     - 95
   * - scan ports
     - shift
     - 8
     - -121 / -101 / -40 / -40
     - 4 (-86.3)
     - 0.270
     - 50
   * - sub-band captures
     - both
     - 132
     - 41 / 51 / 67 / 84
     - 0
     - 0.286
     - 70
   * - group inputs
     - both
     - 444
     - -16 / 36 / 91 / 116
     - 0
     - 0.271
     - 95
   * - plan memory pins
     - both
     - 59
     - 2 / 8 / 30 / 30
     - 55 (25.2)
     - 0.088
     - 50
   * - other top endpoints
     - func
     - 6,393
     - -69 / 10 / 75 / 112
     - 2,583 (41.6)
     - 0.061
     - 50
   * - other top endpoints
     - shift
     - 6,431
     - -69 / 9 / 58 / 112
     - 2,596 (41.6)
     - 0.080
     - 50
   * - output ports
     - func
     - 30
     - -104 / -97 / -4 / -4
     - 29 (-89.7)
     - 0.219
     - 50
   * - output ports
     - shift
     - 30
     - -118 / -102 / -80 / -80
     - 29 (-79.6)
     - 0.222
     - 50

Near the margin the layout is at most 41.6 ps optimistic, against 46.3 ps
on release 1.0, so the 50 ps margin still covers every kind whose worst
path lies near it. The top's worst hold at sign-off is again at an input
port register, ``in_data[28]`` to ``u_input_port.beat_data[28]``, now
+0.061 ns, where the layout read +0.073 ns (d = 12 ps). Over all 74 input
port registers d is at most 16 ps.

By the rule of the implementation notes (Routed hold margin by kind of
path), two kinds would now take more than the flow gives them: the
sub-band captures, whose largest d is 84 ps against the 70 ps they get, and
the group inputs, 116 ps against 95 ps. Neither has an endpoint near the
margin, and their worst sign-off slacks are +0.286 and +0.271 ns, so no
hold cell was missing. The flow's margins were not changed for release 2.0.
A layout whose sub-band captures or group inputs come within 0.1 ns of the
margin would need the larger figures.
