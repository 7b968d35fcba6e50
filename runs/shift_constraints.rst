Shift-mode constraints that clock every register
================================================

Release 1.0's shift-mode constraints held ``scan_en`` and ``test_mode`` at 1.
Read in OpenSTA with the hand-off netlist, the kit's Liberty and the SPEF, that
view left most of the block unconstrained. A session with ``sta`` on run R4's
views (netlist, SPEF and ``rosella_dls_shift.sdc``) at SS gave:

::

    check_setup -unconstrained_endpoints     Warning: There are 13347 unconstrained endpoints.
                                             (5,852 D pins, 6,876 SI pins, the SRAM inputs, every output)
    the same view without scan_en held      Warning: There are 2 unconstrained endpoints.

Cause
-----

``report_disabled_edges`` on the first clock gate of the design,
``g_iteration[0].u_iteration.u_output_gate.u_icg`` (``ICGx2_ASAP7_75t_L``):

::

    ... u_output_gate.u_icg CLK GCLK constant SE=1
    ... u_output_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

The kit's ICG model gives GCLK as ``CLK & IQ`` through a state table on CLK,
ENA and SE, with three CLK to GCLK arcs: a fall arc under
``(ENA) + (!ENA * SE)``, a fall arc under ``(!ENA * !SE)`` and an arc without a
condition. With SE held at 1, OpenSTA disables the last two and keeps only the
falling arc, so the registers behind a gate see the clock's falling edge and
never its rising one. At a clock pin behind a gate, ``arrival_max_rise`` reads
``-INF`` while ``arrival_max_fall`` has a value. ``all_registers -clock`` and
``check_setup -no_clock`` still count these registers as clocked, so neither
showed the fault. The project's shift-timing check (``make check-shift-timing``)
had always left the enables free, and sign-off's own shift reports of run R4
time paths through the gates (its worst FF hold path reaches
``rear_floored[8]`` through ``u_gate15``), so the sign-off figures of run R4
were not affected. The hand-off view and any OpenSTA session at the level above
were.

Fix
---

``constraints/shift.sdc`` now holds only ``test_mode`` at 1 and leaves
``scan_en`` free, as the shift-timing check does. The shift mode then times the
scan paths and also the functional paths at the 100 MHz shift clock, which
adds no violation, since hold does not depend on the period and setup has
9 ns to spare. Holding ``scan_en`` at 1 only at the scan flops' SE pins was the
other choice. It times exactly the shift paths, but it leaves every D pin
unconstrained, which sign-off's ``constrained`` check and a level above would
read as a hole. The flow never reads this file, so the layout is unchanged.

With ``scan_en`` free, sign-off's crossing search runs in shift mode too and
found the two reset pins unlisted there. Their ``[[crossing]]`` entry was
limited to the functional mode, and now covers both modes.

``make check-views`` now states, for each mode, the registers (and SRAM clock
pins) that their active edge does not reach and the unconstrained endpoints.
It fails on any unclocked register and on more than two unconstrained
endpoints, the first stages of the two reset synchronizers, which sample a
constant. ``make check-views-fails`` shows it failing on a shift view with
``scan_en`` held at 1 again.

Before and after
----------------

Views and sign-off timing of run R4's layout (commit 5c46ef5), with release
1.0's shift constraints and with the corrected file (commit 23eb939, sign-off
``--only timing`` and ``make views check-views check-views-fails`` on copies of
run R4's final database):

====================================  =====================  =====================
figure                                scan_en held at 1      scan_en free
====================================  =====================  =====================
unconstrained endpoints, shift view   13,347                 2
unclocked clock pins, shift view      6,906                  0
check-views, shift hold SS / FF       +33.4 / +11.7 ps       +12.3 / +3.9 ps
check-views, shift setup SS / FF      +636.8 / +719.0 ps     +636.8 / +719.0 ps
sign-off timing checks                8 passed               8 passed
sign-off hold, shift, SS / TT / FF    +12.2 / +7.7 / +3.9    +12.2 / +7.7 / +3.9
sign-off setup, shift, SS             +636.8 ps              +636.8 ps
sign-off timed endpoints              30,346                 37,689
sign-off exceptions                   12                     11
sign-off port skew, shift, clk_pix    14.7 ps (279 regs)     26.3 ps (7,072 regs)
====================================  =====================  =====================

The shift-mode setup figure is the 0.8 ns bound on the reset pins, and the
shift-mode hold figures are the functional ones, from ``scan_in`` at FF. In
shift mode ``scan_en`` reaches every scan flop, so 7,072 registers on
``clk_pix`` count as port registers there, and they lie within 26.3 ps of the
mean arrival against the 500 ps that sign-off allows at the shift period
(14.7 ps over 279 port registers with ``scan_en`` held). The
run record's timed endpoints and exceptions moved, so runs/signoff.csv was
written again on run R4's layout (see the release 1.0.1 record).
