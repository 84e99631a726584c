Run r09: register pairing in the RTL check
==========================================

The whole run r08 failed the sign-off command's rtl check, which compares
the final netlist with the RTL register by register. Whole units were then
listed as retimed on the grounds that the flow's equivalence proof covered
them, but that proof ended undecided on both netlists. We ran the rtl check
again without the retimed entry, on a copy of the r08 layout, and got the
same figures::

    FAIL  rtl          4 of 6 items passed, 250 s
            fail registers: 558 of 6246 registers' next states differ from the RTL: u_accumulator.stored_q[0], ...
            fail macros: 256 of 3944 macro inputs differ from the RTL: u_accumulator.u_set1_bank1.u_macro/A_DIN[0], ...
            note: 236 registers of the RTL have no partner: u_inverse_fft.sum[33], u_inverse_fft.result[0][30], ...
            note: 302 registers of the final netlist have no partner: u_direct_engine.u_butterfly.rotation_carry_q[0][21], ...

Cause
-----

Synthesis had changed no register. Its record of register fates lists all
6,433 registers of the RTL as kept with their own polarity, and the 174
bits that it removed are unread. Nothing was merged, recoded or retimed.

The failures come from names. Synthesis named the bits of an unpacked
array's element by the element's declared range, while the sign-off
command's RTL reader numbers them from 0 and joins the rows of arrays with
constant indexes. For ``logic [23:3] rotation_carry_q [2]`` the netlist had
``rotation_carry_q[0][3]`` to ``[0][23]`` and the RTL reader
``rotation_carry_q[0][0]`` to ``[0][20]``. Pairing by name put each such
netlist bit against an RTL bit three places away, and left three bits on
each side without a partner. The accumulator's pipes (``stage_valid [1:5]``
and the like) were paired one stage apart. So ``stored_select`` differed,
since it reads ``stage_add[1]`` and ``stage_bank[1]``, and with it every bit
of ``stored_q``. The accumulator's write data differed through the inverse
transform's ``write_value`` and ``cut`` words, which had names on one side
only. The carry-save rows of the multipliers are such arrays, which is why
the failure looked like a re-encoding of them.

An unplaced DEF of the r08 synthesized netlist gave the same 558 registers
and 256 macro inputs. A netlist synthesized with the RTL reader's naming
passed the rtl check with no retimed entry.

Fix
---

Synthesis now names the bits of unpacked arrays as the sign-off command's
RTL reader does. Under that naming a register that drives a module output
takes the port's name, and the crossings check then failed on the netlist::

    fail synchroniser/u_ring_node.u_settings_crossing.request: u_frame_control.u_settings_control.ready:
         matches no crossing that an earlier entry has not taken

The synthesis script therefore lists that register to keep its RTL name.
The retimed entry is removed from the sign-off configuration. The synthesis
settings are in ``tools/``.

The equivalence proof ended undecided for another reason. The RTL leaves a
value unknown where the power detector reads its three-entry output ring at
an index that can pass the end (slot 3, which the reset and the wrapping
pointers never reach), and synthesis fills it with a value of its choice.
The proof asked the netlist to agree with every value of that unknown, and
the checker found no relation between the registers. Taking the RTL's
unknown values as don't care, as the sign-off command's rtl check does,
decides it in seconds:

============================ ===================================== ===================== ========
Netlist                      Job                                   Result                Wall
============================ ===================================== ===================== ========
synthesized, r08             earlier job                           undecided             173 s
synthesized, r08             resets named, held two cycles         undecided, budget     791 s
synthesized, new naming      reference named like the netlist      undecided             161 s
synthesized, r08             unknowns as don't care                equal                 6 s
synthesized, new naming      don't care, reference of old naming   equal                 60 s
synthesized, new naming      don't care, reference named alike     equal                 8 s
placed, r08                  earlier job                           undecided             144 s
placed, r08                  don't care                            equal                 6 s
placed, new naming           don't care, reference named alike     equal                 6 s
placed, two inputs swapped   don't care, reference named alike     difference            31 s
routed after the ECO         don't care, reference named alike     equal                 6 s
============================ ===================================== ===================== ========

The resets need not be named, and the proof without them says more, since
it holds from every power-up state. The make targets ``equiv-synth``,
``equiv`` and ``equiv-bad`` run the jobs of the sixth, ninth and tenth
rows, and CI runs them after placement. A build of a fresh folder through
synthesis, placement and the three targets took 82 s.

Figures
-------

The layout after the fix is the one that the flow rebuilt from the new
synthesized netlist (run r10). The rtl, equiv and crossings checks ran on a
copy of it.

=============================== ============================= =============================
Figure                          Before                        After
=============================== ============================= =============================
rtl check                       558 of 6,246 registers and    6 of 6 items, 39 s, no
                                256 of 3,944 macro inputs     retimed entry
                                differ, 250 s
registers without a partner     236 in the RTL, 302 in the    none
                                netlist
equiv check                     passed                        6 of 6 items, 18 s
crossings check                 passed                        9 of 9 items
equivalence, synthesized        undecided, 173 s              equal, 7 s
equivalence, placed             undecided, 144 s              equal, 7 s
cells, synthesized              35,900                        35,663
cell area without macros        597,866 um2                   595,595 um2
=============================== ============================= =============================

Cell figures are from synthesis with the script as it stands after run r10
(the speed goal), with the old naming and with the new. The registers stay
at 6,433.

Not checked
-----------

No whole sign-off run was made. The rtl, equiv and crossings checks ran
alone. The equivalence proofs take the RTL's unknown values as don't care
and do not look for glitches on clocks and resets. They compare functional
mode only, with ``scan_en`` and ``test_mode`` at 0. A proof unit by unit was
not needed.
