ECO of the kit update: both levels signed off
=============================================

The same ``make signoff`` as ``runs/signoff_05.rst`` (clean clone of commit
2635056) built the updated kit, ran the ECO on the frozen routed database
of signoff_05 with the ECO's repair margins (20 ps setup, 0 ps hold, after
``runs/eco_01.rst``), streamed its GDS and signed off ``svu_eco``
(``signoff/svu_eco.toml``) on the updated Liberty, extraction rules and
LEFs.

::

   PASS  frozen       5 of 5 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  slack        45 of 45 items passed, 322 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS svu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   netlist: 218242 instances, 0 of withdrawn cells
   layout: 218242 instances, 0 of withdrawn cells

The frozen layout holds no withdrawn cell, because the flow's bar list
already keeps out every xp33 drive and every SLVT sequential cell, so the
remap swapped and rebuilt nothing here (``remap: 0 withdrawn cells
swapped, 0 rebuilt``). The remap itself is held by ``make eco-remap-test``
(14 swapped, 18 rebuilt, proved equal). The own check's failing case is
therefore ``tests/cases/eco_check_bad.*`` and not the frozen netlist,
which passes it. The equivalence checker proved the ECO netlist equal to the frozen routed
netlist (its verdict line is kept in ``tools/README.rst``). The 134,285
instances that it dropped from the ECO netlist are the fill,
tap and decap cells of the ECO netlist.

Cause and repair
----------------

Timed on the updated kit before any change, in the ECO's own view (flow
constraints, 5% OCV, the kit's extraction), the frozen layout had +76.6 ps
of setup at the slow corner and missed hold at the fast corner by 0.3 ps
(TNS 0.6 ps) at two endpoints. The added capacitance costs setup
by up to 28 ps and leaves hold almost where it was. Hold repair
added 121 buffers and resized 23 cells in the ECO's count (18 by the
sign-off command's, which compares the two DEFs); setup needed no repair.
The router routed 251 nets again and ended with 0 violations.

The specification's known risks name the crossbar to the banks past the
notch and the same-context forwarding loop as the paths that added wire
capacitance hits. On the updated kit the far crossbar lost 28 ps and the
forwarding 26 ps, with the core reset fan-out (27 ps) the largest losses of
any part, but they keep +311.3 and +173.9 ps, so neither needed a fix. The worst endpoints stay the spilled-depth table
write and the allocator's search, which lost 8 ps.

Before and after
----------------

"Before" is the frozen level signed off on the installed kit (signoff_05),
"after" the ECO level on the updated kit. The tables are written by
``make timing-compare`` (``scripts/timing_compare.py``) from the two
runs' ``sta.tsv`` files.

.. list-table:: WNS and TNS (ps)
   :header-rows: 1

   * - check
     - mode
     - corner
     - WNS before
     - TNS before
     - WNS after
     - TNS after
   * - setup
     - ``func``
     - SS
     - +98.2
     - 0.0
     - +90.0
     - 0.0
   * - setup
     - ``func``
     - TT
     - +321.2
     - 0.0
     - +319.0
     - 0.0
   * - setup
     - ``func``
     - FF
     - +360.8
     - 0.0
     - +359.4
     - 0.0
   * - setup
     - ``shift``
     - SS
     - +494.5
     - 0.0
     - +486.2
     - 0.0
   * - setup
     - ``shift``
     - TT
     - +611.6
     - 0.0
     - +607.8
     - 0.0
   * - setup
     - ``shift``
     - FF
     - +656.6
     - 0.0
     - +655.2
     - 0.0
   * - hold
     - ``func``
     - SS
     - +20.7
     - 0.0
     - +20.8
     - 0.0
   * - hold
     - ``func``
     - TT
     - +14.0
     - 0.0
     - +14.3
     - 0.0
   * - hold
     - ``func``
     - FF
     - +4.3
     - 0.0
     - +7.9
     - 0.0
   * - hold
     - ``shift``
     - SS
     - +20.7
     - 0.0
     - +20.8
     - 0.0
   * - hold
     - ``shift``
     - TT
     - +14.0
     - 0.0
     - +14.3
     - 0.0
   * - hold
     - ``shift``
     - FF
     - +4.3
     - 0.0
     - +7.9
     - 0.0

.. list-table:: worst setup endpoint of each part, ``func`` at SS (ps)
   :header-rows: 1

   * - part
     - before
     - after
   * - spilled-depth table write
     - +98.2
     - +90.0
   * - allocator free-page search
     - +111.6
     - +103.1
   * - spill and fill engine
     - +117.4
     - +107.6
   * - translation tables and queues
     - +143.9
     - +135.3
   * - table landing forwarded into stage C of pipe N
     - +163.4
     - +149.7
   * - pipe N logic
     - +180.6
     - +164.1
   * - output port path of pipe N
     - +185.2
     - +172.7
   * - stage C same-context forwarding of pipe N
     - +199.4
     - +173.9
   * - input port path of pipe N
     - +210.7
     - +196.7
   * - AXI port path
     - +251.3
     - +248.5
   * - register port
     - +260.6
     - +255.3
   * - AXI master
     - +311.7
     - +304.4
   * - spill staging macro input
     - +324.5
     - +314.0
   * - fill staging macro input
     - +324.9
     - +318.3
   * - other
     - +331.7
     - +315.1
   * - core reset release fan-out
     - +337.5
     - +310.3
   * - crossbar from pipe N to bank N (far)
     - +339.3
     - +311.3
   * - crossbar from pipe N to bank N (home)
     - +339.7
     - +317.5
   * - scan path into a flop's scan input
     - +363.4
     - +356.4
   * - register port path
     - +4068.1
     - +4066.3

.. list-table:: 10 worst setup endpoints of ``func`` at SS before, and after
   :header-rows: 1

   * - start
     - end
     - part
     - before (ps)
     - after (ps)
   * - ``u_ctrl.u_xlate.queue[745]$_DFFE_PP_/QN``
     - ``u_ctrl.u_spill.u_depth_ram.u_macro/wdata_in[9]``
     - spilled-depth table write
     - +98.2
     - +90.0
   * - ``u_ctrl.u_xlate.queue[745]$_DFFE_PP_/QN``
     - ``u_ctrl.u_spill.u_depth_ram.u_macro/wdata_in[3]``
     - spilled-depth table write
     - +109.0
     - +96.8
   * - ``u_ctrl.u_allocator.free_map[98]$_SDFF_PP1_/QN``
     - ``u_ctrl.u_allocator.taken_count_q[2]$_SDFF_PP0_/D``
     - allocator free-page search
     - +111.6
     - +103.1
   * - ``u_ctrl.u_xlate.queue[745]$_DFFE_PP_/QN``
     - ``u_ctrl.u_spill.u_depth_ram.u_macro/wdata_in[7]``
     - spilled-depth table write
     - +113.9
     - +105.2
   * - ``u_ctrl.u_spill.round_robin[4]$_SDFFE_PP0P_/QN``
     - ``u_ctrl.u_spill.setup_state[1]$_SDFFE_PP0P_/D``
     - spill and fill engine
     - +117.4
     - +107.6
   * - ``u_ctrl.u_xlate.queue[745]$_DFFE_PP_/QN``
     - ``u_ctrl.u_spill.u_depth_ram.u_macro/wdata_in[8]``
     - spilled-depth table write
     - +120.0
     - +111.7
   * - ``u_ctrl.u_allocator.free_map[98]$_SDFF_PP1_/QN``
     - ``u_ctrl.u_allocator.taken_count_q[1]$_SDFF_PP0_/D``
     - allocator free-page search
     - +122.6
     - +114.4
   * - ``u_ctrl.u_xlate.queue[745]$_DFFE_PP_/QN``
     - ``u_ctrl.u_spill.spilled[2]$_SDFFE_PP0P_/D``
     - spill and fill engine
     - +122.6
     - +112.9
   * - ``u_ctrl.u_xlate.queue[745]$_DFFE_PP_/QN``
     - ``u_ctrl.u_spill.u_depth_ram.u_macro/wdata_in[6]``
     - spilled-depth table write
     - +125.2
     - +116.5
   * - ``u_ctrl.u_spill.round_robin[0]$_SDFFE_PP0P_/QN``
     - ``u_ctrl.u_spill.setup_cancel$_DFFE_PP_/D``
     - spill and fill engine
     - +126.1
     - +116.3

.. list-table:: 10 worst hold endpoints of ``func`` at FF before, and after
   :header-rows: 1

   * - start
     - end
     - part
     - before (ps)
     - after (ps)
   * - ``u_ctrl.u_spill.spill_stage_wdata[0]$_DFF_P_/QN``
     - ``u_axi.u_spill_stage.u_macro/wdata_in[0]``
     - spill staging macro input
     - +4.3
     - +37.5
   * - ``u_ctrl.u_spill.spill_stage_wdata[31]$_DFF_P_/QN``
     - ``u_axi.u_spill_stage.u_macro/wdata_in[31]``
     - spill staging macro input
     - +4.4
     - +43.0
   * - ``u_ctrl.u_spill.spill_stage_wdata[55]$_DFF_P_/QN``
     - ``u_axi.u_spill_stage.u_macro/wdata_in[55]``
     - spill staging macro input
     - +5.8
     - +39.9
   * - ``u_ctrl.u_spill.spill_stage_wdata[10]$_DFF_P_/QN``
     - ``u_axi.u_spill_stage.u_macro/wdata_in[10]``
     - spill staging macro input
     - +7.0
     - +40.3
   * - ``reg_wdata[4]``
     - ``u_regs.port_wdata[4]$_DFF_P_/D``
     - register port path
     - +7.2
     - +7.9
   * - ``u_ctrl.u_spill.spill_stage_wdata[39]$_DFF_P_/QN``
     - ``u_axi.u_spill_stage.u_macro/wdata_in[39]``
     - spill staging macro input
     - +8.0
     - +41.8
   * - ``u_ctrl.u_spill.spill_stage_wdata[32]$_DFF_P_/QN``
     - ``u_axi.u_spill_stage.u_macro/wdata_in[32]``
     - spill staging macro input
     - +8.2
     - +35.4
   * - ``reg_wdata[1]``
     - ``u_regs.port_wdata[1]$_DFF_P_/D``
     - register port path
     - +8.2
     - +8.9
   * - ``u_ctrl.g_pipe[1].u_pipe.g_context[2].stack_q[48]$_DFF_P_/QN``
     - ``u_ctrl.g_pipe[1].u_pipe.g_context[13].stack_q[48]$_DFF_P_/SI``
     - scan path into a flop's scan input
     - +8.6
     - +21.7
   * - ``reg_wdata[3]``
     - ``u_regs.port_wdata[3]$_DFF_P_/D``
     - register port path
     - +8.6
     - +8.9

The spill staging macro's write data, the worst hold endpoints before,
rose from +4.3 to at least +35.4 ps. The worst hold is now the register port's
write data from its port (+7.9 ps at FF).

==============================  ===================  ==================
figure                          frozen (signoff_05)  ECO (eco_02)
==============================  ===================  ==================
cells added / removed           not applicable       121 / 0
cells resized / moved           not applicable       18 / 0
nets rerouted (sign-off count)  not applicable       254
SLVT share of logic cells       0.96% (802)          0.96% (802)
cell area                       12,730 um2           12,740 um2
static IR drop, VDD / VSS       1.31 / 2.17%         1.31 / 2.17%
DRC violations (judged rules)   0                    0
clock pin slew, TT              50.8 ps              52.3 ps
power, workload, TT             118.1 mW             118.3 mW
==============================  ===================  ==================

The counts of cells and nets come from the ``frozen`` check of the
sign-off command. ``make eco-changes`` (``scripts/eco_changes.py``) lists
every changed instance and net in ``build/eco/changes.txt`` from the two
DEFs and gives the same cell counts. It splits the nets into 121 added,
98 reconnected and 36 rerouted with the same pins, and counts the SLVT
share. The ECO's goals (setup at least 20 ps, cell area at most
13,000 um2) passed with +90.0 ps and 12,740 um2.

Not run: antenna (the kit has no rules). The drc deck ran on 103 of 512
windows, as the command draws them.
