Idle power of run R4 by group
=============================

Run R4's idle standard-cell power is 2.3744 mW, 14.30% of full load against
the specification's 15%. ``make power-groups`` split it by the structure of
the clock network on run R4's final layout (commit 5c46ef5), with exactly the
inputs of ``make check-power`` and nothing simulated again:

* run R4's copy of the database (``build/checks/9_final/design.odb``, equal to
  ``build/flow/9_final.odb``) and ``build/flow/9_final.spef``;
* the flow's TT Liberty files, with ``constraints/func.sdc`` and
  ``constraints/rosella_dls.sdc`` (unchanged since commit 5c46ef5);
* run R4's SAIF and names files of the three testbench runs, over the windows
  full 13,141 to 68,308 ns, idle 27,440 to 30,388 ns and partial 13,141 to
  40,731 ns.

The command was ``make power-groups`` at 4 threads, with ``FLOW`` and
``CHECKS`` set to run R4's flow and checks folders, ``CHECKS_ODB`` and
``CHECKS_SPEF`` to its ``9_final.odb`` and ``9_final.spef``, and
``POWER_GROUPS`` to a folder outside the build, so that the build was only
read.

Method
------

OpenSTA gives each instance's internal, switching and leakage power
(``sta::instance_power``), and ``scripts/power_groups.tcl`` sums them by
group. The design figure is ``sta::design_power`` less its macro and pad rows,
as in ``scripts/power.tcl``. Ungated clock pins take two transitions per period
from the clock definition, and every other pin takes the SAIF. Each run starts
from no activity, and the script fails if a driven output pin has none.

The groups are found on the database by following ``clk_pix`` and ``clk_ring``
through buffers, inverters and ICG cells:

* Clock tree ahead of the gates: ungated buffers and inverters with at least
  one gate below them, delay buffers of the tree builder (``delaybuf_*``)
  included.
* Delay buffers ahead of the gates: ``clock_delay_*`` cells whose output
  reaches an ICG clock pin.
* Port-register leaf and delay buffers: ``port_clock_buffer_*`` cells, and
  ungated buffers that reach only those.
* Register and SRAM clock gates: ICG cells, an SRAM gate being one whose gated
  clock reaches a macro clock pin.
* Clock buffers after the gates, and flops behind gates: cells on a net below
  an ICG.
* Free-running flops, and the buffers of their branches: flops reached without
  a gate, and ungated buffers whose every end is such a flop. The tree
  builder's leaf buffers of these flops are counted here, not in the tree
  ahead of the gates.
* Hold buffers: buffers named ``hold<N>`` by ``repair_timing -hold``, off the
  clock network.
* Other logic: every other cell with a Liberty view that is not sequential.
* Tie, tap, decap and filler: by the LEF class of their master.

A dummy load of the tree builder (``clkload*``, output open) joins the group
of the net that it loads. A sequential cell off the clock network, or a clock
load of any other kind, fails the script.

Results
-------

All figures are in mW for run R4.

====================================  =======  ============  ============  ==========  =============  ==========
group                                   cells  idle dynamic  idle leakage  idle total  share of idle  full total
====================================  =======  ============  ============  ==========  =============  ==========
clock tree ahead of the gates              78        0.7694        0.0003      0.7696         32.41%      0.7696
delay buffers ahead of the gates           91        0.3227        0.0001      0.3228         13.60%      0.3228
port-register leaf and delay buffers        2        0.0171        0.0000      0.0171          0.72%      0.0171
register clock gates                      141        0.0618        0.0005      0.0623          2.62%      0.1697
SRAM clock gates                            7        0.0041        0.0000      0.0041          0.17%      0.0084
clock buffers after the gates           1,483        0.0000        0.0122      0.0122          0.51%      4.8475
flops behind gates                      6,892        0.0015        0.0194      0.0209          0.88%      5.9313
free-running flops                        303        0.4246        0.0008      0.4254         17.92%      0.4398
buffers of free-running branches          136        0.6952        0.0004      0.6956         29.30%      0.6956
hold buffers                            2,141        0.0002        0.0029      0.0031          0.13%      0.3592
other logic                            30,836        0.0034        0.0378      0.0412          1.73%      3.0460
tie, tap, decap and filler             60,857        0.0000        0.0000      0.0000          0.00%      0.0000
total                                 102,967        2.3000        0.0743      2.3744        100.00%     16.6071
====================================  =======  ============  ============  ==========  =============  ==========

The sums agree with the design and with run R4's ``check-power`` log::

    power groups: full sum of groups 16.6071 mW, design 16.6069 mW, +0.0012%, pass
    power groups: idle sum of groups 2.3744 mW, design 2.3744 mW, -0.0016%, pass
    power groups: partial sum of groups 9.6083 mW, design 9.6082 mW, +0.0017%, pass
    power groups: idle sum of groups 2.3744 mW, check-power 2.3744 mW, pass
    power groups: 3 RVT cells from the ECO, by group: other logic 3
    power groups: estimate with the delay buffers after their gates: idle 2.0516 mW (0.3227 less), full 16.4240 mW (0.1830 less), idle / full 12.49%, now 14.30%

The partial-load run and the internal and switching columns are in
``groups.rst`` and ``groups.log`` of the run folder. The three ECO swaps to RVT
are input buffers and fall in other logic.

Causes of idle power
--------------------

Idle power is almost all clock edges in front of the gates. The gates work:
behind them 0.0331 mW is left for the branches and flops, 0.0015 mW of it
dynamic, and the hold buffers and other logic add 0.0443 mW, nearly all
leakage.

* The free-running part is the largest: 303 flops (0.4254 mW) with 136 buffers
  of their own branches (0.6956 mW) and the two port-register leaf buffers
  (0.0171 mW), 1.1381 mW or 47.9% of idle. The flops are control state:
  stream timing (71), display path (68), the row windows and SRAM control of
  the iteration stages (92), dilation (19) and block maximum (7), snapshot
  (21), step scheduler (10), input registers (6), ring node (5) and reset
  synchronizers (4). Nine of them are port registers. The 136 buffers are 56
  buffers and 2 delay buffers of the tree builder, 46 dummy loads and 32
  ``clock_delay_*`` balancing buffers.
* The tree that carries the clock to the 148 gates takes 0.7696 mW, and the
  gates themselves 0.0664 mW.
* The 91 ``clock_delay_*`` buffers ahead of the gates take 0.3228 mW, 13.6%
  of idle.

The clock to the gates' pins (0.4794 mW of tree, without its delay buffers,
and 0.0664 mW of gates) is fixed by structure, and so is the free-running
part for as long as those flops stay ungated in the RTL. The 91 delay buffers
ahead of the gates are movable (0.3227 mW dynamic). The tree builder's 28
delay buffers in that tree (0.2902 mW) are of the same kind. Five of them form
a chain at the root of ``clk_pix`` that every sink sees, and 23 sit lower in
the tree and end at one to 55 gates each. Moving them is not estimated here.

Delay buffers after the gates
-----------------------------

We estimated, from the per-instance figures, the effect of moving the 91
``clock_delay_*`` buffers behind their gates. Each buffer keeps its leakage,
and its dynamic power in each run is scaled by its gate's share of clock edges
passed, which is the transition density at the gate's GCLK pin over that at
its CLK pin. The gates behind these buffers pass no clock edge in the idle
window, so idle drops by the whole 0.3227 mW to 2.0516 mW. Full load drops by
0.1830 mW to 16.4240 mW, and idle over full would be 12.49% in place of
14.30%.

This is an estimate and not a layout run. The changed loads (the tree then
drives the gates' clock pins and the buffers drive the gated branches) and
the rebalancing of the tree are not modelled. The gates would also see their
clock earlier by each chain's delay, which tightens the enable paths, and
their timing was not checked.

Not checked
-----------

* The D pins of 420 flops that capture SRAM read data get no activity in
  OpenSTA (origin unknown), in ``check-power`` as here. Their input power is
  missing from every figure above.
* The macros are taken out (0.9023 mW of leakage in idle). Their figure rests
  on the abstract SRAM views and is an estimate.
* ``make power-groups-fails`` was run on run R4's inputs. The script failed as
  it must on an idle SAIF without the 2,141 hold buffers (2,141 driven output
  pins without activity), although the idle total stayed at 2.3744 mW, and on
  the database with the pixel reset synchronizer's first flop off the clock
  tree (``u_reset_pix.stage1$_DFF_P_`` is not classified).
