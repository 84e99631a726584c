Run r74: release 1.6, all three levels from a fresh clone
=========================================================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit
dcb3e7b with no build folder: the mended RTL, the bench with its new
register checks, and the ECO's second round repairing hold to 0.06 ns.
Synthesis, both revisions from the floorplan to GDS with their two ECO
rounds, revision B1 by its ECO stage on the new revision B's final
database, the whole sign-off of each, the own checks, the proof of each
final netlist, the SRAM groups, the coupling goals and routed clock
spacing, and the overflow of every global route. It took 196 minutes,
beside run r75 and CI::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL correlator_doppler (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF FAIL correlator_doppler_b1 (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record
    sign-off: base exit 0, revision B exit 2, revision B1 exit 2, SRAM groups exit 0, coupling exit 0, overflow exit 0

Revision B failed one goal, and B1 three::

    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 47.194 (at most 46.85)
    FAIL  goals        9 of 12 items passed, 0 s
            fail nets_rerouted: 140 (at most 80)
            fail power_mw: 47.195 (at most 46.85)
            fail setup_slack_ns: 0.095069 (at least 0.1)

The cause is revision B's clock tree, which run r75 compares with
release 1.5's (``signoff/pending``, correlator_doppler:goals:power_mw).

============================ ============ ============ ============
Figure                       Base         Rev. B       B1
============================ ============ ============ ============
power_mw (SRAMs complete)    45.874       47.194       47.195
clock                        4.341        5.265        5.265
sequential                   10.274       10.697       10.697
combinational                4.937        4.909        4.910
macro (SRAM group)           26.322       26.323       26.323
setup slack, slow            +0.279 ns    +0.117 ns    +0.095 ns
hold slack                   +0.057 ns    +0.057 ns    +0.058 ns
clock slew at registers      74 ps        73 ps        84 ps
port registers from mean     0.325 ns     0.412 ns     0.412 ns
mean clk arrival, slow       4.516 ns     3.705 ns     3.705 ns
mean clk arrival, fast       1.696 ns     1.520 ns     1.520 ns
static drop, worst rail      0.237% VDD   0.210% VSS   0.210% VSS
placed utilization           50.92%       55.35%       B's
final utilization            58.34%       61.59%       61.59%
synthesized cells            34,592       38,002       37,927
wire length                  3.81 m       4.07 m       4.08 m
lines, branches covered      100%, 96.6%  100%, 96.8%  100%, 96.8%
mutants caught (all,         29 of 30,    27 of 30,    29 of 30,
control)                     19 of 20     19 of 20     19 of 20
============================ ============ ============ ============

Against release 1.5 (run r71) the base drew 0.39 mW more, its setup slack
grew from +0.230 to +0.279 ns and its hold slack from +0.048 to +0.057
ns. Its mean clock arrival at the slow corner grew from 3.40 to 4.52 ns,
so a chip must balance again. Revision B's clock group grew by 1.1 mW
(run r75), and its setup slack fell from +0.155 to +0.117 ns.

The ECO's second round inserted 751 hold buffers in the base and 723 in
revision B, and routed 1,581 and 1,759 nets again. The base's worst hold
path, the shift-mode scan path of run r73, is now at +0.057 ns.

Global routes, in tracks over the adjusted capacity (``make
routing-overflow-levels``)::

    correlator: build/layout/logs/6_route.log: 1088 tracks
    correlator: build/layout/logs/8_eco.log: quiet, 117 tracks
    correlator: build/layout/logs/8_touch.log: quiet, 1 tracks
    correlator_doppler: build/doppler/layout/logs/6_route.log: 326 tracks
    correlator_doppler: build/doppler/layout/logs/8_eco.log: quiet, 20 tracks
    correlator_doppler: build/doppler/layout/logs/8_touch.log: quiet, 4 tracks
    correlator_doppler: build/doppler/layout/logs/9_fix.log: no global route
    PASS route overflow: every global route of correlator_doppler_b1 ended without overflow

The base's overflow rose from 73 tracks (run r71) to 1,088, at the west
mouths of both bank channels and in the west strip, and its wire from
3.46 to 3.81 m, with the same flow. Detailed routing is clean from it.
By region (``scripts/congestion_regions.py`` on the route stage)::

    bank channel 0, west mouth             91     123        6
    bank channel 1, west mouth             271    419        18
    west strip                             252    0          299
    total                                  806    635        453

(gcell edges, then tracks on horizontal and on vertical edges). The
pictures show the placement's wire demand behind the trees with the route
stage's overflow marked, base and revision B:

.. image:: ../doc/images/congestion_r74.png
   :width: 440

.. image:: ../doc/images/congestion_doppler_r74.png
   :width: 440

Coupling against release 1.4 (``make net-coupling-release``, fF and
shares of each class's total); every goal passed at every level:

=========================== ============== ============== ==============
Class                       Base           Rev. B         B1
=========================== ============== ============== ==============
upper clock nets, with the  930, 14.0      1,067, 24.2    1,067, 24.3
rule, coupling (1.4)        (2,764.1)      (5,311.9)      (5,316.5)
leaf share (1.4)            0.1387         0.2007         0.2002
                            (0.1642)       (0.2134)       (0.2134)
SRAM buses' share (1.4)     0.1566         0.2242         0.2242
                            (0.1873)       (0.2280)       (0.2280)
clock nets' total (1.4)     34,081         37,236         37,283
                            (37,817)       (39,339)       (39,369)
=========================== ============== ============== ==============

Routed spacing of the upper clock nets (``make clock-spacing``): the
base's 930 nets run 188 um in all beside other wires under 0.42 um and
none more than 5 um, so its pending row was taken out. Revision B's run
316 um, of which clknet_7_1__f__00922_ 44.7 um and clknet_3_1__f__00930_
6.9 um, and B1's 318 um with the same two nets.

Revision B1 took twelve spares of the same kinds, ten of them the same
cells as in run r71, extended the clock leaf of take_events[9] to 226 um
(312 um routed) under the clock rule, and changed no cell: masks Metal1
to Metal5 and Via1 to Via4. Its power is revision B's +0.001 mW. Sign-off
counts 140 nets routed again, the change's 35 and 105 neighbours, against
the bound of 80 (75 in run r71). Its worst path is revision B's NCO phase
path, from the reflected fill index register, at +0.095 ns (revision B
+0.117 ns), from whose logic B1 takes the NCO's load. B1's own paths keep
4.19 ns or more of setup and 0.15 ns of hold. Its three goals stand open
in ``signoff/pending``. In run r73, whose second ECO round repaired hold
to 0.04 ns, revision B had kept every path at +0.171 ns or more and B1 met
its setup goal, so the round's new target, which the base needed, cost
revision B at least 0.054 ns on this path.

The SRAM group of each final run (``make sram-macro-power-runs``) came to
1.0010 of the count plus the run's own charge beyond the clock pins for
every type at all three levels. Every proof of a final netlist against its
RTL was EQUIVALENT, and the scan shift, four-state, TopMetal2, figures and
pin-order checks passed at all three levels.
