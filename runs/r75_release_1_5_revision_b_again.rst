Run r75: release 1.5's revision B laid out again, for comparison
================================================================

Revision B of the mended RTL missed its power goal in runs r73 and r74
(47.17 mW against 46.85 mW), where release 1.5's revision B had drawn
45.85 mW (run r71). The flow had not changed between the two, so
release 1.5 was checked out (commit c246c93) in a fresh clone and its
revision B laid out again to the ECO stages, with the base's synthesis
and floorplan before it, to see where the two layouts part. The clone's
sign-off run was stopped after its first checks. Its power was then
taken alone (``signoff run --only parasitics,power``).

The layout repeats run r71's: its workload power is 45.846 mW, with the
clock group at 4.170 mW, as in run r71::

    PASS  power        4 of 4 items passed, 510 s
    figures: power_mw=45.846

The two layouts part at the third tree build, the one that the clock
tree stage makes behind the repairs. The first ECO round then starts on
the mended RTL's layout with its NCO phase register 0.52 ns short at
sign-off's extraction, a path from the reflected fill index register,
launched behind two clock gates, through the load decision and the phase
adder::

    Startpoint: u_frame_control.reflected_fill_index[4]$_DFF_P_
    Endpoint: u_doppler_nco.phase[29]$_DFF_PP0_
                                        -0.519   slack (VIOLATED)

============================================= ============== ==============
Figure (revision B)                           Release 1.5    Mended RTL
                                              (r75)          (r73, r74)
============================================= ============== ==============
clock buffers of the last tree build          2,015          2,142
upper clock nets under the rule               929            1,067
setup at the clock tree stage (estimate)      -0.397 ns      -0.165 ns
setup at the first ECO round's start          -0.207 ns      -0.519 ns
setup after the setup-margin pass             +0.169 ns      -0.156 ns
clock power pass: buffers weaker, trials      656 of 968     624 of 1,074
port registers from the mean after the pass   0.333 ns       0.397 ns
                                              (bound 0.40)   (bound 0.40)
endpoints under 0.05 ns of hold before it     10             36
============================================= ============== ==============

The clock power pass weakens a buffer only where the port registers stay
within 0.40 ns of their clock's mean arrival and no endpoint falls under
the hold floor. On the mended RTL's tree the port registers reached
0.397 ns, so that bound, and the 36 endpoints near the hold floor, held
back the rest of the pass, and 450 of the larger tree's buffers kept
their cells against 312. That, and the 127 more buffers, make the 1.1 mW
of the clock group by which revision B grew (5.26 against 4.17 mW in
run r73's breakdown). No change of the flow was tried in this session.
