First full pass to GDS and sign-off
===================================

The RTL of commit 367242a (before the control outputs were reset) went through
the whole flow: clock tree, global route, detailed route, extraction and GDS,
then one whole ``signoff run`` in both modes at SS, TT and FF.

Detailed routing converged in five passes (10,379, 1,212, 753, 25 and 0
markers) in 40 minutes at 8 threads. The tree puts the pixel clock at 85 ps
(SRAM clock pins) to 356 ps at SS, with the SRAM gates hung 31 to 108 ps ahead
of their request registers. Hold repair took 5,339 buffers, about half of them
on scan inputs, where shift paths behind different clock gates meet.

The sign-off verdict was SIGNOFF FAIL with 25 checks passed and four failed:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 47 crossings with no [[crossing]] entry: rst_pix_n (asynchronous) to u_reset_pix.stage1 ...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 80.826 ps (at most 60), u_la_input.sof_q$_DFF_P_/CLK; 4 of 7195 pins over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rosella_dls

The first two were configuration: ``test_mode`` drives nothing in this design
and is now listed under ``[[allow]]`` with its reason, and the reset, handshake
and snapshot crossings are listed with their schemes. A run of ``crossings`` and
``structure`` alone on the same layout then passed.

The clock slew miss came from the eight free-running port registers, which the
clock step hangs on the net nearest the mean arrival. Four of them sat at the
end of a long branch at the west edge. Each now gets its own buffer beside it,
hung about one buffer delay ahead of the mean.

==========================  ==============
figure (F1, sign-off)       value
==========================  ==============
setup slack, func, SS       +47.2 ps
hold slack, func, FF        +3.6 ps
clock latency, SS           269 ps
clock skew                  93 ps
port-register skew          16 ps
placed cells                46,057
utilization                 60.8%
wire length                 179,318 um
power (workload, TT)        27.0 mW, 13.1 mW of it SRAMs
static IR drop              1.50% (10.5 mV)
DRC, LVS, routing           pass
==========================  ==============

The project's own checks on the same layout and parasitics (TT, bench activity
on the final netlist) gave standard-cell power of 16.38 mW at full load,
1.94 mW idle (11.8%) and 9.28 mW at partial load (56.6%), 95.84% of the flops
behind clock gates and 0.59% SLVT cells.
