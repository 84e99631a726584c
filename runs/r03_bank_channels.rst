Run r03: bank channels in the center column
===========================================

Run r02 left 316 tracks of global-route overflow at the ends of the center
column's channels. Repeated on the same netlist with the placer's seeds 2
and 3 (``global_placement -random_seed``), the floorplan of r02 gave 7,778
and 5,849 tracks, so its result rested on a lucky draw. Every idea below was
therefore judged at global route, on the new floorplan on the default draw
and on those two.

Cause
-----

Global-route guides across the ends of r02's logic channel counted 374
wires at the west end and 387 at the east end, against about 290 tracks.
Most belonged to the accumulator and the inverse engine. The logic channel
lies between the backs of set 0 bank 1 and set 1 bank 0, so it faces no
pins. Both engines select between set 0 and set 1 of each bank every
coherent period, and with one register channel for each set both sets'
buses had to leave their channel through the strips and enter the logic
channel from its ends. The strips, sized for 180 wires, were crossed by
about 200 and overflowed where the channels open into them. Read captures
of one set were placed in the other set's channel (``read_capture[0][1]``
370 um from its macro's pins).

Two further limits showed up once the channels were rearranged. Gcells under
a TopMetal1 strap had a horizontal capacity of 20.4 tracks on average
against 22.3 elsewhere, because every Metal1 rail drops a via stack there,
and about a fifth of the remaining overflow sat in those columns. And the
strips kept rows beside the macros, whose rails put the same via stacks into
the strips' vertical tracks (13 instead of 19 tracks in a gcell).

Fix
---

* The center column pairs banks instead of sets: bank channel 0 lies
  between both sets' bank 0 and bank channel 1 between both sets' bank 1,
  each 205 um high. The set selection then stays inside a channel, and only
  one bank's selected buses cross through the strips.
* Macros that turn their backs to each other stand two rows apart instead
  of two halos (20 um), which adds 12 um to each bank channel.
* Strips are sized for the 280 wires that global route counted across one
  strip, 116 um instead of 82 um. The engine channels shrink from 196 um to
  162 um (their wires need 106 um).
* The strips keep no rows beside the macros, so they carry no rails and no
  via stacks.
* The TopMetal1 straps of the core grid stand 151.2 um apart instead of
  75.6 um. A rail then runs at most 75 um to a strap. Every turned macro is
  still crossed by a strap.
* The placer no longer reads the global router's layer adjustments. Alone,
  this changed nothing beyond the spread of the draws.

============================== =============== ================
Overflow (tracks), draws 1/2/3 r02 floorplan   r03
============================== =============== ================
bank channels alone            288/7,778/5,849 71/252/365
and strips of 102 um                           101/143/203
and strips of 116 um, no rows                  12/263/175
and backs two rows apart                       83/132/277
and straps 151.2 um apart                      **0**/57/137
============================== =============== ================

============================== =============== ================
Figure, default draw           r02 floorplan   r03
============================== =============== ================
die (um)                       2,239.65 x      2,239.65 x
                               1,493.10        1,493.10
utilization, placed            50.72%          50.72%
utilization after repair       54.05%          53.92%
rows filled, after repair      not read        82.2%
global-route wire length       4.16 m          3.86 m
overflow                       288             0
WNS / TNS at global route      -1.29 / -12.4   0.00 / 0.00
============================== =============== ================

Slack is at the slow corner with ideal clocks, after repair_design and
before any timing repair. The other draws read -2.55 and -0.78 ns.

Tried and dropped
-----------------

* Regions that held each unit, or each butterfly alone, to its column made
  the wires 17 to 50% longer and overflowed by 6,000 to 20,000 tracks.
  Regions are closed to all other cells, so a unit's region also walls off
  the register strips at the macro pins.
* On r02's floorplan, rows in the strips at half density, no cells in the
  strips' mouths, or a logic channel 24 um higher at the cost of the
  register channels each made the overflow worse (3,994 to 9,666 tracks on
  the default draw). On the new floorplan, half density over the last 100 um
  of each bank channel gave 13,361 to 22,244.
* ``-routability_driven`` placement changed nothing on the new floorplan.
* repair_design before the timing-driven placement, and a copy of the
  forward twiddle registers for each engine, did not help.

Open
----

The overflow of draws 2 and 3 sits at the ends of bank channel 1. There the
placer puts logic that has no business in the center column (the ring node,
the power detector's squarers or half of a butterfly), and its buses leave
the channel at its ends. The flat netlist shares 473 nets between the
direct and the reflected engine, because synthesis merges logic that both
lockstep engines compute from the same inputs. Keeping the engines apart in
synthesis removed that sharing in a trial (``set_keep_hierarchy -in_place
fft_engine``) but moved the cross multiplier into the center column and did
not lower the overflow, so it is not proposed.

The rows are 82% full after repair, against a utilization of 54%, because
the halos, the strips and the channels' keep-outs hold a third of the area
outside the macros.
