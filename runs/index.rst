Rosella-DLS runs
================

One line a flow run that decided something, in time order. Setup and hold are
the worst slack at SS and FF in functional mode (ideal clocks before the clock
tree, propagated after it). Overflow is global routing's, DRC the router's
markers. Area is standard-cell area, the SRAMs (5,267 um2) apart.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - P1
     - ea5ae93
     - placement
     - -125.1
     - -14,698
     - +10.7
     - 0
     - --
     - 5,593
     - 38,138
     - ``input_registers.rst``
   * - P2
     - 3f1f673
     - placement
     - +62.3
     - 0
     - +9.2
     - 0
     - --
     - 5,749
     - 39,569
     - ``input_registers.rst``, ``stage3_precompute.rst``
   * - P3
     - 7143884
     - placement (separate folder, 4 threads)
     - +131.7
     - 0
     - --
     - --
     - --
     - --
     - --
     - ``stage3_precompute.rst``
   * - F1
     - 367242a
     - GDS, whole sign-off
     - +47.2
     - 0
     - +3.6
     - 0
     - 0
     - 6,313
     - 46,057
     - ``first_full_pass.rst``
   * - F2
     - 367242a, port-register buffers
     - GDS, whole sign-off
     - +73.4
     - 0
     - +3.1
     - 0
     - 0
     - --
     - 46,120
     - ``second_pass_eco.rst`` (port skew 47.9 ps, failed)
   * - R2
     - control outputs reset
     - GDS, whole sign-off
     - +99.3
     - 0
     - -4.9
     - 0
     - 0
     - 6,252
     - 45,119
     - ``second_pass_eco.rst``
   * - R3a
     - 71721e8
     - detailed route (stopped in the ECO)
     - +10.9
     - 0
     - +12.7
     - 0
     - 0
     - 6,229
     - 43,604
     - ``clock_tree.rst``
   * - R3
     - 911212c, ECO 1cbc368
     - GDS, whole sign-off
     - +63.9
     - 0
     - +3.9
     - 0
     - 0
     - 6,039
     - 42,111
     - ``clock_tree.rst``, ``power_r3.rst``, ``signoff_r3.txt``
   * - R4
     - 5c46ef5
     - one clean ``make signoff``, SIGNOFF PASS
     - +63.9
     - 0
     - +3.9
     - 0
     - 0
     - 6,039
     - 42,111
     - ``signoff_r4.txt``, ``own_checks_r4.txt``, ``release_r4.txt``
   * - R5
     - d18e5d9
     - one clean ``make release``, SIGNOFF PASS (release 1.0.1)
     - +63.9
     - 0
     - +3.9
     - 0
     - 0
     - 6,039
     - 42,111
     - ``release_1.0.1.rst``, ``release_r5.txt``
   * - G1
     - a877dc4 with the tree and hold-margin changes of c9bdb8b, no spares
     - global route
     - +10.3
     - 0
     - +6.0
     - 0
     - --
     - 6,129
     - 42,177
     - ``release_1.1.rst``, ``idle_power_r4.rst``
   * - G2
     - G1 with -dont_use_dummy_load -delay_buffer_derate 0
     - global route
     - +14.0
     - 0
     - -5.8
     - 0
     - --
     - 6,042
     - 41,381
     - ``release_1.1.rst``
   * - G3
     - G2 without the builder's delay buffers
     - global route, rejected
     - +10.5
     - 0
     - -3.3
     - 0
     - --
     - 6,071
     - 41,623
     - ``release_1.1.rst``
   * - R6
     - 89e964e
     - GDS, whole sign-off (record failed on run R4's figures)
     - +38.0
     - 0
     - +5.7
     - 0
     - 0
     - 6,007
     - 41,821
     - ``release_1.1.rst``, ``signoff_r6.txt``, ``own_checks_r6.txt``, ``worst_paths_r6.rst``, ``eco_cells.rst``
   * - R7
     - e1ab1c6
     - one clean ``make release``, SIGNOFF PASS (release 1.1)
     - +38.0
     - 0
     - +5.7
     - 0
     - 0
     - 6,007
     - 41,821
     - ``release_1.1.rst``, ``release_r7.txt``
   * - E1
     - 6cc34da, f36e194
     - metal-only ECO on run R6's layout, SIGNOFF PASS with the release bars (release 1.2 configuration)
     - +38.0
     - 0
     - +5.4
     - --
     - 0
     - 6,007
     - 41,821
     - ``eco1.rst``, ``signoff_eco1.txt``, ``own_checks_eco1.txt``, ``worst_paths_eco1.rst``, ``eco1_mapping.csv``, ``eco1_route_nets.txt``
   * - R8
     - 5a080d1
     - one clean ``make release`` of both layouts, SIGNOFF PASS for release 1.1 and release 1.2
     - +38.0
     - 0
     - +5.4
     - 0
     - 0
     - 6,007
     - 41,821
     - ``release_1.2.rst``, ``release_r8.txt``
   * - R9
     - 849b6e5
     - one clean ``make release`` of both layouts with operand hold on the ECO's layout, SIGNOFF PASS for release 1.1 and release 1.2 (release 1.2)
     - +38.0
     - 0
     - +5.4
     - 0
     - 0
     - 6,007
     - 41,821
     - ``release_1.2.rst``, ``release_r9.txt``
   * - N1
     - d40f5fc
     - global route at 769.2 ps (folded RTL)
     - +27.8
     - 0
     - +9.6
     - 0
     - --
     - 6,231
     - 43,591
     - ``release_2.0.rst``
   * - N2
     - 5514a8e
     - global route at 769.2 ps, then routed (window edges in the shift)
     - +13.3
     - 0
     - +9.1
     - 0
     - --
     - 6,063
     - 41,376
     - ``release_2.0.rst``
   * - N2T
     - ee35933
     - global route at 769.2 ps on N2's placement with the tree's taps and second pass
     - +11.5
     - 0
     - +9.2
     - 0
     - --
     - 6,060
     - 41,337
     - ``release_2.0.rst``
   * - N3
     - e68bcfc
     - routed; sign-off of both grades fails only the clock-pin slew at TT (67.3 ps)
     - +57.2
     - 0
     - +0.6
     - 0
     - 0
     - 6,009
     - 41,484
     - ``release_2.0.rst``
   * - N4
     - 366a1cf
     - routed; SIGNOFF PASS at both grades in the working build (the layout of release 2.0)
     - +56.6
     - 0
     - +0.8
     - 0
     - 0
     - 6,019
     - 41,618
     - ``release_2.0.rst``, ``worst_paths_n4.rst``
   * - R10
     - ee91503
     - one clean ``make release``: run N4's layout by sha256, SIGNOFF PASS with the release bars at 1.30 and 1.188 GHz (release 2.0)
     - +56.6
     - 0
     - +0.8
     - 0
     - 0
     - 6,019
     - 41,618
     - ``release_2.0.rst``, ``release_r10.txt``
   * - N5
     - 2169d89
     - hold ECO with a 6 ps margin on run N4's routed database; SIGNOFF PASS at both grades
     - +56.4
     - 0
     - +6.0
     - 0
     - 0
     - 6,019
     - 41,622
     - ``release_2.0.rst``
   * - R11
     - 2169d89
     - one clean ``make release``: run N5's layout by sha256, SIGNOFF PASS with the release bars at 1.30 and 1.188 GHz (release 2.0.1)
     - +56.4
     - 0
     - +6.0
     - 0
     - 0
     - 6,019
     - 41,622
     - ``release_2.0.rst``, ``release_r11.txt``, ``worst_paths_n5.rst``
   * - N6
     - db9953e
     - new layout with the flush rule from line 16j+12, in an empty build folder; SIGNOFF PASS at both grades
     - +29.3
     - 0
     - +6.0
     - 0
     - 0
     - 6,034
     - 41,902
     - ``flush_rule.rst``, ``worst_paths_n6.rst``
   * - R12
     - e4f8d38
     - one clean ``make release``: run N6's layout by sha256, SIGNOFF PASS with the release bars at 1.30 and 1.188 GHz (release 2.1)
     - +29.3
     - 0
     - +6.0
     - 0
     - 0
     - 6,034
     - 41,902
     - ``flush_rule.rst``, ``release_r12.txt``

The per-stage figures of the flow, with run times and commands, are in
``flow_runs.csv``. Run R4 gave the same synthesized netlist and DEF as run R3,
byte for byte, and the same figures; it is the clean sign-off of record.
Run R5, the release run of release 1.0.1, gave run R4's netlist and DEF again,
byte for byte.
Runs G1 to G3 were judged at global route (the flow's own figures, hold with the
flow's margins), run R6 by its sign-off. Run R6 is the layout of release 1.1.
Run E1 is the metal-only ECO of release 1.2 on run R6's layout, in the working
build. Run R8, the release run of release 1.2, rebuilt run R6's layout and run
E1's ECO from a fresh clone, netlists and DEFs equal by sha256, and signed off
both; its hold figure is the ECO's at FF. Run R9 did the same at the release
commit of release 1.2, whose own checks include operand hold on the ECO's
layout, and gave run R8's files and figures.
Runs N1 to N4 are release 2.0's, built in build folders of their own at
the commit named and judged in the functional mode at 769.2 ps: N1 to N2T at
global route (setup at SS and hold at FF from a timing session of the
global-route database with the sign-off mode's constraints), N3 by the
sign-off of the 1.30 GHz configuration on its final layout, N4 by the sign-off
of both configurations (setup at 769.2 ps).
Run R10 is release 2.0's release run, which rebuilt run N4's layout from a
fresh clone. Run N5 is run N4's routed database with the hold ECO of commit
2169d89, built in a folder of its own from run N4's stages. Run R11 is release
2.0.1's release run, which rebuilt run N5's layout from a fresh clone.
Run N6 is a new layout of commit db9953e, which holds flush steps off from
lookahead line 16j+12, built in an empty build folder and signed off at both
grades (setup at 769.2 ps). Run R12 is release 2.1's release run, which
rebuilt run N6's layout from a fresh clone.
