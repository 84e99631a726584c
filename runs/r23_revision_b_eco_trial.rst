Run r23: revision B's ECO without cures for crosstalk
=====================================================

A trial of the ECO stage on run r22's final database and its first
extraction: the ECO script of run r22 with the layout tool's cures for
crosstalk turned off before its repairs (the setting is in the tool hook,
``tools/layout_hooks.tcl``), then the sign-off command with
``--only parasitics,electrical,slack,clocks`` on the resulting DEF.

The driver of ``A_DIN[47]`` was no longer touched; the electrical repair
inserted 7 buffers in place of 15, and hold repair 614 buffers. The
router ended with no violation. Sign-off's extraction gave setup +0.027 ns,
hold +0.009 ns, no pin over a slew or load limit, and no register clock pin
over 150 ps; each of the three checks failed only on its pending row,
which named misses that no longer exist. The setting went into revision B's
ECO through the tool hook (commits 3cb2f29 and bef2950), and the three
pending rows were taken out (commit da4a559).

The layout tool's cures of nets that switching neighbours could disturb
are a margin for crosstalk, which the sign-off timing here does not
compute; the base's flow keeps them, and so do revision B's stages before
the ECO. Crosstalk is not analysed in this project.
