Runs
====

One line for each run that decided something; its record is beside this
table. Slack figures are at the slow corner in functional mode.

===== ========================= ================ ========= ========= ======== ========== ===== ================
Run   Stage reached             Netlist          WNS (ns)  TNS (ns)  Hold     Overflow   DRC   Cell area (um2)
===== ========================= ================ ========= ========= ======== ========== ===== ================
r01   synthesis                 width 14 and 12  -0.34     n/a       n/a      n/a        n/a   636,953 / 574,776
r02   global route              width 12         -1.82     -23.8     not run  316        not run 658,315
===== ========================= ================ ========= ========= ======== ========== ===== ================
