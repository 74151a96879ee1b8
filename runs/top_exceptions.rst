Timing exceptions of the top
============================

The top's constraints hold six path exceptions that sign-off reads: four in functional mode and two
in capture mode. Shift mode has none. A seventh, the false path from ``scan_en``, is read only when
the layout flow sets ``SCAN_EN_FREE``. The partition has no exception of its own. Every exception
starts at a reset or scan port or ends at a scan port, so no register-to-register path of ``clk``
or ``clk_reg`` lies under any of them.

We traced them on the layout of run ``top-3`` (commit 33aa15a, RTL d35e14e), reading
``build/reacher_mud/final.v`` with the slow kit, SRAM and partition Liberty views, with the clock
tree taken as built and ``SCAN_EN_FREE`` unset.

Exceptions
----------

Endpoints are the ends of timed paths that each exception covers at the slow corner. A false path
is lifted while its paths are found.

.. list-table::
   :header-rows: 1
   :widths: 24 9 22 20 25

   * - Exception
     - Mode
     - Reason
     - Endpoints covered
     - What hides under it
   * - ``set_max_delay -ignore_clock_latency 8.68 -from $reset_inputs -to $reset_stages``
     - func
     - Reset pins are asynchronous and reach only their synchronizers' first stages.
     - 2: ``D`` of ``u_clkrst.u_core_reset.u_sync.stage1`` and ``u_reg_reset``'s (10 before the
       narrowing below)
     - Nothing. No other path reaches either pin.
   * - ``set_false_path -hold -from $reset_inputs -to $reset_stages``
     - func
     - Same reason, no hold check.
     - None timed. The reset pins have no input delay, so there is no hold check to remove.
     - Nothing.
   * - ``set_false_path -from $scan_inputs``
     - func
     - Nothing drives ``scan_in`` in functional mode.
     - 16: ``u_part0`` to ``u_part3`` pins ``scan_in[0:3]``, one port each
     - Nothing. The ports reach no other pin.
   * - ``set_false_path -to $scan_outputs``
     - func
     - Nothing samples ``scan_out`` in functional mode.
     - 16: ``scan_out[0:15]``, each from one chain-end register
     - Nothing. The chain ends' own paths to registers stay timed.
   * - ``set_false_path -from [get_ports scan_en]``
     - func, layout only
     - ``scan_en`` is left free for hold repair and is not functional.
     - Not read at sign-off. In the layout flow, 4,853 ``SCE`` pins and 4 partition ``scan_en`` pins.
     - Nothing. No other path reaches those pins.
   * - ``set_max_delay -ignore_clock_latency 10.0 -from $reset_inputs``
     - capture
     - The tester changes the reset pins only while the clock is stopped.
     - 885: 583 ``RESET_B``, 4 partition ``rst_n`` pins and 298 ``D`` pins (synchronous reset
       terms in ``u_regs`` and ``u_clkrst``)
     - Nothing. 292 of the ``D`` pins keep their clocked paths, which stay timed.
   * - ``set_false_path -hold -from $reset_inputs``
     - capture
     - Same reason, no removal check.
     - None timed, as in functional mode.
     - Nothing.

Counts
------

Our session finds 927 distinct endpoints under the exceptions before the narrowing (42 in
functional mode, 885 in capture) and 919 after it (34 and 885). Sign-off counts each exception
separately in its own listing. It also counts the antenna diodes on the reset pins, and it traces
the hold false paths like the bounds beside them. That gives 12, 12, 16 and 16 in functional mode
and 891 twice in capture, which is the 1,838 of the last sign-off. Its count of 14 exceptions
appears to include the eight ``set_case_analysis`` lines (two in functional mode, four in shift and
two in capture) besides these six.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Functional reset bound          10 endpoints    2 endpoints
Endpoints, this session         927             919
Sign-off exceptions             14              14
Sign-off excepted endpoints     1,838           1,818
==============================  ==============  ==============

Narrowing
---------

In functional mode the reset bound had no ``-to``. Besides the two first stages, it ended at eight
gates of the test-mode reset bypass in ``u_clkrst`` (``_15_`` to ``_31_``), where ``test_mode = 0``
deselects the pin. These ends time nothing, but the open bound would also have taken in any
register that a reset reached by mistake. Both functional reset lines now name the first stages
(``$reset_stages``), and the comment sits right above them. The names are those of the synthesized,
placed and routed netlists.

The capture bound is left as it is. Its reason speaks of the registers' reset pins, but it also
covers the 298 data pins that take the reset as a synchronous term. Those paths need the bound,
because the reset pins have no input delay in that mode, and six of the pins (the synchronizers'
first stages and ``u_clkrst.part_reset_n``) have no other path. The comment could name them.

``signoff run signoff/reacher_mud.toml --only exceptions,constrained`` on the narrowed constraints
passed both checks::

   PASS  exceptions   3 of 3 items passed, 244 s
   PASS  constrained  26 of 26 items passed, 244 s
   figures: timed_endpoints=32001 exceptions=14 excepted_endpoints=1818 max_delays_ns=18.68

Method
------

``scripts/exception_report.tcl`` records each exception as the constraints set it, with its line
and the comment above it. It then lists the paths that it covers and, at each covered endpoint,
any clocked path from another startpoint that is still timed. One mode is run at a time::

   lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
   sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
   EXCEPTION_LIBS="$lib/sg13g2_stdcell_slow_1p08V_125C.lib
     $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
     $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
     build/mud_part/views/mud_part_slow.lib" \
   EXCEPTION_NETLIST=build/reacher_mud/final.v EXCEPTION_TOP=reacher_mud \
   EXCEPTION_SDC=constraints/reacher_mud.func.sdc EXCEPTION_OUT=/tmp/exceptions/func \
   env -u SCAN_EN_FREE sta -threads 4 -no_init -exit scripts/exception_report.tcl

The run was done at the slow corner without parasitics, which does not change which paths exist.
The fast corner was not run.

Synthesis reads the functional constraints on the kept modules, where the first stage is named
``u_clkrst/u_core_reset.u_sync.stage1``. It warns that ``$reset_stages`` names nothing and drops
both reset lines, as it already drops the register clock. A synthesis of the changed
constraints gave a netlist equal byte for byte to that of ``top-3``, since the reset pins carry no
input delay there anyway. The flow's own netlists (``1_2_yosys.v``, ``placed.v``) read them
without a warning. The flow through global placement was not rerun.
