Closing the top
===============

Run ``top-3`` (commit 33aa15a) left the top with two failing sign-off checks, while the partition
passed::

   fail slow_1p08V_125C: 2 of 44788 loaded nets have no or partial parasitics (unrouted or open?): net13318, net5089
   fail setup/func/slow_1p08V_125C: -0.22194 ns (at least 0), u_weights.u_stream.mode[1]$_DFFE_PN0P_/Q to
        u_weights.u_stream.read_index[8]$_DFF_PN0_/D; 2 of 10174 endpoints miss, by 0.2301 ns in all

Partial parasitics
------------------

Both nets run from a top inverter to ``wgt_data`` pins of ``u_part1`` and ``u_part3``. Routing,
LVS and DRC were clean, so the wires were whole. In the sign-off SPEF the pin of ``u_part1`` hung on
a node of its own, joined to nothing else of the net. OpenROAD's wire ordering (the step that turns
a DEF's wires into a tree before extraction) showed why: the router had joined the driver, two
antenna diodes and four Metal2 branches at one point, and the ordering left the branch towards
``u_part1`` as a separate path that merely ends on that point.

The two diodes were the top's own, one for each partition pin on the net. The diode of the north
partition ``u_part3`` was meant to sit 4 um below its pin, but the channel between the partition
rows has no cell rows, so the legalizer moved it into the south strip, beside the south
partition's diode and the driver. The partition already puts its own diode beside every input pin,
so the top's diodes at partition inputs protected nothing. The top now adds diodes only at the
gates that partitions drive (commit 8ed76f7), and the partition's floorplan check, run on the
routed partition, fails when an input pin has no diode within 10 um.

The stricter antenna deck, which counts no diode that only a higher metal joins, found nothing on
the partition of run ``part-2`` (7 minutes), on the top of ``top-3`` (19 minutes) or on the top
without its partition-input diodes (``top-4``, 20 minutes).

Setup at the slow corner
------------------------

The flow's routed repair had read the ``top-3`` layout at +0.30 ns. Timing that layout in the layout
tool on three sets of parasitics shows where the 0.5 ns went:

=======================================  =======================
Timing on                                Setup, slow, func (ns)
=======================================  =======================
sign-off's SPEF                          -0.223
its own extraction, nominal              +0.226
its own extraction, times 1.12           -0.257
=======================================  =======================

The extractions agree. What differs is the corner: sign-off scales wire capacitance by 1.12 at the
slow corner and 0.88 at the fast one, and the routed repair has one extraction for both corners,
at the rules' nominal. Per net, the three extractions agree within a few per cent (wire
capacitance in fF at the slow corner, "flow" scaled by 1.12):

==============================  ==========  ===============  ======  ==========  =========
Net                             Sign-off    OpenRCX, ours    Flow    Load (fF)   Slew (ns)
==============================  ==========  ===============  ======  ==========  =========
``u_weights.u_stream.mode[1]``  249.4       249.4            249.4   265.7       0.896
``net10912``                    500.7       500.7            514.3   682.7       0.802
``net5119``                     627.0       627.0            641.1   666.3       1.198
``net5099``                     485.8       485.8            496.0   564.0       0.980
``net5085``                     527.9       527.9            528.6   538.8       1.064
``net5009``                     227.6       227.6            232.9   536.9       0.907
==============================  ==========  ===============  ======  ==========  =========

Over the 916 nets above 150 fF the flow's column is 1.3% above sign-off's on average (-1.6% to
+20%). The OpenRCX extraction that ``scripts/extract_rcx.tcl`` makes equals sign-off's SPEF line
for line.

The routed top now passes through a closing round (``flow/common/eco_round.tcl``, ``flow/eco.mk``)
that times it on that extraction, one SPEF a corner, in every mode, against 0.26 ns of setup and
zero hold. Where it misses, the round repairs on those parasitics, routes the changed nets and
measures again. On the database of ``top-3`` one round took setup from -0.222 to +0.359 ns and
hold at the fast corner from +0.079 to +0.092 ns, changing 89 of 45,148 instances (run
``round-1``, outside the flow).

The top rebuilt with the diode change (``top-4``, commit 8ed76f7) and then with the narrowed
reset exceptions (``top-5``, commit c2920e6) no longer misses setup, so its round passes it
through unchanged:

===============================  =================  ===============  ================
Figure                           ``top-3``          ``top-4``        ``top-5``
===============================  =================  ===============  ================
Setup, slow, func                -0.222 ns          +0.501 ns        +0.472 ns
Hold, fast                       +0.079 ns          +0.078 ns        +0.084 ns
Nets with partial parasitics     2                  0                0
Capacitance over the limit       0                  1 (302.1 fF)     0
Excepted endpoints               1,838              not run          1,810
===============================  =================  ===============  ================

``top-4`` and ``top-5`` ran ``--only parasitics,slack,electrical`` (``top-5`` also
``exceptions``). The one capacitance miss of ``top-4`` was ``rebuffer5243/Y`` at 302.1 fF against
300 fF, which the next layout did not repeat.

Heavy nets
----------

Of the 916 nets above 150 fF in ``top-3``, 496 were driven by the repair's repeaters on the long
wires to the partitions, 107 by partition outputs and 99 by slew buffers. The rest were register
outputs of the distributor, collector and weight engine that fan out widely or run to the
partitions, the heaviest ``u_sched.burst_near[3]`` (423 fF, 1.43 ns) and the ``u_dist.middle_q``
bits (up to 427 fF, 1.53 ns). Only ``u_weights.u_stream.mode[1]``, 0.90 ns into a weak NAND, put a
register on a failing path: both failing endpoints of ``top-3`` start there.

The final top has 908 such nets: 460 behind repeaters, 130 behind slew buffers and 103 from
partition outputs. The heaviest register output is ``u_dist.middle_q[23]`` (444 fF, 1.57 ns), the
worst slew 1.77 ns, and sign-off's slew, capacitance and setup checks pass on all of them.
``u_weights.u_stream.mode[1]`` is down to 16 fF and 0.13 ns. The full list, with driver, wire
capacitance in each extraction, load and slew at the slow corner, is ``runs/top_heavy_nets.txt``,
written by ``make reacher_mud-nets``.
