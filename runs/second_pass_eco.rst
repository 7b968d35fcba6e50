Second pass: control outputs reset, port registers buffered, hold ECO
======================================================================

Run R2 took the RTL with the control outputs reset (commit "Reset the control
outputs, hold ECO on the routed database, hand-off views") through the whole
flow with the tree step that gives each re-hung port register a buffer of its
own. It ran in a separate clone at 6 threads, beside a second pass of the old
RTL in the main build folder.

The four-state check, which had found ``front_sol``, ``front_sof``,
``rear_sol``, ``rear_sof``, ``ring_out_write`` and ``ring_out_ack`` unknown after
reset on the older netlist, passed on R2's final netlist. The clock-pin slew
went from 80.8 ps to 35.4 ps at TT, and the port-register skew was 26 ps
against a limit of 42 ps. The second pass of the old RTL had missed that limit
at 47.9 ps, because its correction round hung ``front_valid`` on too early a
net, so the tree step's placement of port registers still depends on which
nets lie near them.

Sign-off of R2 before the ECO failed two checks:

::

    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.004864 ns (at least 0), dp_data[32] to u_dp_input.data_q[32]$_DFF_P_/D; 7 of 14985 endpoints miss
    FAIL  mutants      1 of 2 items passed
            fail control: 65 % (at least 70), 13 of 20 caught

The mutants draw had moved with the reset change, and one survivor stuck
``ring_out_write``'s enable high. The bench now drives other values into the
ring fields between words and checks that ``ring_out_*`` hold while
``ring_out_valid`` is low, which caught that mutant on a copy of the RTL, and
the mutants check passed again (26 of 30 and 15 of 20).

The hold misses are input paths from ``dp_data`` to the input registers at the
west edge, 0.4 to 4.9 ps short at FF once the routed wires were extracted. The
flow's own report had them at -1.3 ps. They are fixed by the ECO stage
(``flow/eco_extract.tcl``, ``flow/eco.tcl``) on the routed database: it
extracts the routed design in a session of its own, repairs hold with the
margin of the earlier repairs, places the new buffers in the gaps of the
taken-out fill while every routed cell is held, takes the wires off the nets
of the new cells and routes them again.

A first version of the ECO let legalization move cells: 578 routed cells moved
and 1,608 nets lost their wires, and detailed routing was still at 920
markers in its third pass after 40 minutes. Holding the placed cells kept
every routed cell in place, with 356 new cells and 710 nets to route.
