r09: timing exceptions on the tree stage's database
===================================================

The new check ``checks/timing_exceptions.tcl`` ran on a copy of the tree
stage's database of run r09, which is not routed, so it used placement
parasitics. It read the SDC of commit e114013 (``pset_func.sdc`` and
``pset_shift.sdc`` with ``pset_common.sdc``). The commands were
``make check-exceptions EXCEPTIONS_DB=<copy>`` and
``make check-exceptions-broken EXCEPTIONS_DB=<copy>``. Each session ran on
one thread at the slow corner, and each mode took about 55 s. In both modes
the SDC as read held the six path exceptions and the two case analysis
values and nothing else (``exceptions/MODE/sdc`` passed).

Every exception covers only what its reason allows. All 18 items passed:
the eight exceptions in each mode and the two ``sdc`` items. The crossing exceptions reach the other domain only from the 79
held registers or through ``request_q``, ``acknowledge_q`` and
``core_down_flag`` into a synchronizer's first stage. The bound from
``clk_fabric`` to ``clk_core`` has 49 start points (47 held registers and
the two flags), and 4,096 start-end pairs. In func mode the core reset
reaches only the synchronizer and the bypass gate, which ``test_mode`` = 0
closes. In shift mode it reaches the asynchronous pins of every ``clk_core``
register and ``core_down_flag``, and no data pin, clock pin or other
``clk_fabric`` register. Worst slacks on the bounds of 10 ns: 6.250 ns from
core to fabric, 1.763 ns from fabric to core, and for ``rst_core_n`` 9.636 ns
(func) and 3.646 ns (shift).

.. list-table::
   :header-rows: 1

   * - exception
     - func
     - shift
     - examples
   * - ``set_max_delay`` and ``set_false_path -hold``, ``clk_core`` to ``clk_fabric``
     - 34 (33 D, 1 SET_B)
     - 33 (33 D)
     - ``u_ahb_slave/hrdata[9]/D`` from ``u_cdc.fabric_read_data[9]``;
       ``u_cdc.u_acknowledge_sync.stage1/D``; in func
       ``u_cdc.core_down_flag/SET_B`` from ``u_reset_sync.stage2``
   * - the same two, ``clk_fabric`` to ``clk_core``
     - 810 (623 D, 155 GATE, 32 DE)
     - 810, the same
     - ``u_cdc.u_request_sync.stage1/D``, ``u_config/penalty[6]/D``,
       ``u_mask/g_word[6].u_gate.u_cell_23/GATE``, all from held registers
       except the two first stages
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``rst_core_n``
     - 3 (2 RESET_B, 1 gate input)
     - 4,733 (4,404 RESET_B, 329 SET_B)
     - func: ``u_reset_sync.stage1/RESET_B``, ``stage2/RESET_B``,
       ``_1410_/A``; shift: 4,730 ``clk_core`` registers, the two
       ``u_reset_sync`` registers, ``u_cdc.core_down_flag/SET_B``
   * - ``set_case_analysis`` on ``scan_enable`` (0 in func, 1 in shift)
     - 5,921 SCE
     - 5,921 SCE
     - ``framed_q/SCE``; 7,095 pins held
   * - ``set_case_analysis`` on ``test_mode``
     - 4,731 (4,402 RESET_B, 329 SET_B)
     - 4,731, the same
     - the core reset pins behind the bypass gate

The counts of the bounds and of the hold false paths agree in every case,
and the flop names are given without their ``$_DFF...`` suffixes. The six
path exceptions together cover 847 distinct endpoints in func mode and 5,576
in shift mode. The timer's list holds 21,107 endpoints, of which 16,385 are
timing checks and output ports. The rest are unloaded Q_N outputs and the
gate input that the case analysis closes. In each mode 10,652 endpoints lie
at or behind the pins that the case analysis holds.

The negative test moved the D pin of ``framed_q`` (``clk_core``) to the
output net of ``u_ahb_slave``'s ``state[0]`` (``clk_fabric``). In both modes
the check failed ``crossing_max_fabric_core`` and
``crossing_hold_fabric_core`` on the one pair outside the handshake (1 of
4,097) and passed everything else, so ``check-exceptions-broken`` passed.
A second bad copy, which was not committed, fed a D pin from the
``rst_core_n`` buffer and put a ``clk_fabric`` register's reset on the core
reset net. The check then failed ``reset_max`` and ``reset_hold`` in both
modes, and in func mode ``crossing_max_core_fabric`` and
``crossing_hold_core_fabric`` too, through the new path from
``u_reset_sync.stage2``.

The same check on r08's routed database, with parasitics extracted from
its wires, passed all 18 items as well (5,442 distinct excepted endpoints
in shift mode, of 20,774). ``make design-checks`` runs it from r09 on.
