Run r45: the gated base with its registers held through hold repair
===================================================================

``make signoff-base`` on commit 62f223a: run r43's netlist on the flow
that holds the registers FIRM through hold repair and takes the team
tool's repair settings in the tree stage and the ECO. The clock check now
passed (no register clock pin over 150 ps), and the power came to
26.07 mW, but the ECO broke what the tree stage had left clean:

- setup at the slow corner -0.387 ns on 24 endpoints, again on the
  accumulator's sum
- recovery at the slow corner -9.60 ns on 32 endpoints, from the core
  reset's synchronizer into the inverse engine
- 37 pins over the slew limit and 31 over the capacitance limit, the worst
  a 5 ns slew at ``_29683_/A``

The ECO found 283 hold endpoints on sign-off's parasitics and added 1,601
hold buffers, and its placement then moved resized cells far:
``_29683_`` went from an ``inv_1`` beside its driver to an ``inv_2``
434 um away, which made the 5 ns slew. The same ECO script of release 1.2
on this database added 1,598 hold buffers, so the cause lay before the
ECO. A second electrical repair after the ECO's placement left the same
slew. The hold paths that the ECO mended were scan links between
registers behind different clock gates, for example the power
detector's ``four_0[30]`` into the accumulator's ``addend_im[0][39]``
(-0.032 ns at the slow corner, on the ECO's own timing): the chains were
stitched by location alone, and such a link shares only the clock above
the two gates.

Within each 20 um snake of a chain, the flip-flops behind one clock gate
now follow each other (commit c6d9046). A trial on commit 2e8b65d with
that change passed slack, electrical, clocks, DRC, LVS and drop, with 733
hold buffers in the ECO; only the record check failed, since its figures
were new. The sign-off run was stopped after its power check, to free
its folder.
