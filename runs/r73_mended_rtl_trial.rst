Run r73: the mended RTL, first layout of all three levels
=========================================================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit
5c44074: the RTL with the stop, spacing, STATUS and PERF mend and
revision B's and B1's patches on it, with the bench as it stood before
the new register checks. It ran beside the writing of those checks, to
learn the layouts' figures early, and was not used for the records of
``runs/signoff.csv``.

=========================== ============ ============ ============
Figure                      Base         Rev. B       B1
=========================== ============ ============ ============
sign-off                    FAIL (goals) FAIL         FAIL (goals)
                                         (mutants,
                                         goals)
hold slack                  +0.024 ns    +0.043 ns    +0.043 ns
setup slack, slow           +0.293 ns    +0.171 ns    +0.171 ns
power, SRAMs complete       45.84 mW     47.17 mW     47.18 mW
goals missed                hold 0.03 ns power 46.85  power 46.85
                                         mW           mW, nets
                                                      routed again
                                                      96 (80)
synthesized cells           34,592       38,002       --
wire length                 3.80 m       4.05 m       --
=========================== ============ ============ ============

The base's worst hold path was a scan path in shift mode, from a
butterfly register of the reflected engine to the scan input of an
accumulator read capture, at the fast corner::

    Startpoint: u_reflected_engine.u_butterfly.digit_two[10]$_DFF_P_
    Endpoint: u_accumulator.read_capture[0][113]$_DFF_P_
                                            0.0244   slack (MET)

The ECO's second round had left every path at 0.042 ns or more on its
own estimate, and the nets that it routes again took 0.018 ns from this
one. The round now repairs hold to 0.06 ns (commit dcb3e7b), 0.03 ns
beyond the repairs' margin.

Two mutants of the mend's PERF logic survived the base's draw and
revision B's::

    survivor 22 (all): rtl/settings_control.sv:264: bit 0 of a constant inverted in 'interval_measuring <= 1'b0;'
    survivor 31 (all): rtl/settings_control.sv:241: '!frame_bad' inverted, in the logic of ... in_flight_after

The bench did not yet read PERF after a stop. The checks of commits
cc9e347 and 55c51e3 catch both, and with them revision B's draw, which
failed at 25 of 30 (83%), would pass.

Revision B missed its power goal by 0.32 mW::

    FAIL  goals        6 of 7 items passed, 0 s
            fail power_mw: 47.174 (at most 46.85)

Its clock group was 5.26 mW, against 4.17 mW in release 1.5 (run r71).
Run r75 lays release 1.5's revision B out again and compares the two.
Revision B1 failed the same power goal and routed 96 nets again against
its bound of 80. Revision B's and B1's worst setup path was a read capture
of the accumulator at +0.171 ns.
