Run r31: trials for revision B's final area
===========================================

Trials on copies of run r29's revision B databases, each in a folder of its
own under ``build/``, taken from the global-route stage (or the placement
for the ones with other tie sharing) through the ECO and the route-fix
stage to the block figures, on the first extraction of each trial's own
routed layout. None was signed off here. Run r32 signed off the fifth and
run r33 the last.

Run r30 ended at 62.61% with 844,333 um2 of cells. Three causes were read
from its layout and its sign-off reports:

- The clock-tree stage's setup repair never reaches its margin of 0.3 ns on
  revision B (it stops at -0.031 ns on estimates), and the first extraction
  read the same layout at +0.252 ns, so the repair seemed to spend area on
  paths that meet.
- Sign-off read every memory input's hold slack at +0.124 ns or more at
  the fast corner, against the 0.1 ns that the flow keeps in hand there.
  999 hold cells (13,795 um2) drive memory inputs.
- The 1,068 shared tie cells (7,751 um2) serve 8 loads on average: a 40 um
  tile holds few memory pins, so the tile, not the group of 16, sets the
  count.

==================================================== ============ ============ ===========
Trial                                                Tree stage   First        Final
                                                     area (um2)   extraction   utilization
==================================================== ============ ============ ===========
run r30 (setup margin 0.3, memory hold 0.1 ns)       840,339      +0.252 ns    62.61%
setup margin 0.15                                    840,163      not run      not run
setup margin -0.2                                    835,698      +0.181 ns    62.28%
memory hold 0.05 ns                                  835,771      not run      not run
setup -0.2, memory hold 0.05 ns (tree and ECO)       835,083      +0.043 ns    62.36%
the same, ties shared by 32 loads in 80 um tiles     828,475      -0.061 ns    61.96%
setup 0.3, memory hold 0.05 ns, ties by 32 in 80 um  831,258      +0.015 ns    62.26%
setup 0.3, memory hold 0.1 ns, ties by 32 in 80 um   827,098      +0.139 ns    61.56%
==================================================== ============ ============ ===========

A setup margin of 0.15 ns changed nothing, since the repair stops short of
either margin. Aimed at -0.2 ns it stopped earlier and spent 4,600 um2
less, but the first extraction of that layout read -0.061 ns with the new
tie sharing, so the estimates are not 0.28 ns worse everywhere: the repair
had left real misses, and run r32 shows that the ECO does not mend them.
The smaller hold margin at the memory inputs saved hold cells at the tree
stage (3,743 um2 fewer hold buffers and 2,841 um2 fewer delay cells), but
left hold misses on the first extraction (fast hold -0.011 to -0.076 ns)
for the ECO. Sharing the tie cells more widely left 464 of them (4,400 um2
less). With the margins as they were, it alone took the final layout to
61.56% with +0.139 ns of setup on the first extraction, so only the tie
sharing is kept. The differences of the tree stage's area between these
trials (up to 13,000 um2) are larger than the tie cells alone explain: the
repairs and the trees rebuilt after them come out differently for small
changes of their input.
