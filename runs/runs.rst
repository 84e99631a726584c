Runs
====

One line for each run that decided something; its record is beside this
table. Slack figures are at the slow corner in functional mode, from
sign-off's extraction once the design is routed, and hold is the worst
corner's. Overflow is that of global route before the clock tree, in tracks
over the adjusted capacity. Revision B builds its trees in the global-route
stage, so its figure is taken after them. Release 1.3's flow before the ECO
is unchanged in release 1.4 and repeated to the byte in run r53, so its
overflow was read from the global-route logs of runs r58 and r60, which ran
that flow again. "Routed GR" is the overflow of the global route that
detailed routing follows, in the route stage; the ECO rounds' incremental
routes are in each run's record. It was first read in run r66, from the
logs of runs r56 and r64, and is "not read" for runs whose logs are gone.
"Not kept" marks a run whose logs went with its machine and whose flow was
not run again. Cell area counts placed cells without fill.

===== ========================= ================ ========= ========= ========= ========== ========== ========= =================
Run   Stage reached             Netlist          WNS (ns)  TNS (ns)  Hold (ns) Overflow   Routed GR  DRC       Cell area (um2)
===== ========================= ================ ========= ========= ========= ========== ========== ========= =================
r01   synthesis                 width 14 and 12  -0.34     n/a       n/a       n/a        n/a        n/a       636,953 / 574,776
r02   global route              width 12         -1.82     -23.8     not run   316        not run    not run   658,315
r03   global route              width 12         0.00      0.00      not run   0          not run    not run   658,315
r04   ECO after routing         width 12         -0.098    -0.28     +0.072    2          not read   not run   745,279
r05   full sign-off             pipelined        -0.350    -2.50     +0.047    79         not read   pass      757,525
r06   ECO after routing         accumulator add  -0.185    -1.14     +0.030    65         not read   not run   774,050
r07   ECO with useful skew      accumulator add  +0.015    0.00      +0.026    65         not read   not run   not read
r08   whole sign-off            frozen RTL       +0.015    0.00      +0.026    65         not read   pass      782,759
r09   rtl and equiv checks      naming fixed     not read  not read  not read  not read   not read   not run   not read
r10   ECO, tree-stage offsets   speed synthesis  +0.245    0.00      +0.013    not read   not read   not run   not read
r11   whole sign-off            speed synthesis  +0.205    0.00      +0.035    not read   not read   pass      790,610
r12   whole sign-off (PASS)     captures placed  +0.118    0.00      +0.033    56         not read   pass      790,824
r13   revision B, routed        revision B       not read  not read  not read  164        not read   not run   not read
r14   revision B whole run      revision B       -0.614    -2.02     -0.010    164        not read   pass      856,241
r15   revision B, route fixed   revision B       -0.614    -2.34     -0.028    164        not read   pass      856,241
r16   revision B, first extr.   tree first       -0.452    -5.24     -0.277    not read   not read   not run   not read
r17   trials at global route    revision B       -0.078    -0.12     -0.266    8,416      not read   not run   not read
r18   revision B whole run      trees rebuilt    -0.342    -1.85     +0.026    not read   not read   pass      856,157
r19   revision B, last stage    trees rebuilt    -0.411    not read  -0.371    not read   not read   not run   not read
r20   revision B, last stage    trees rebuilt    -1.138    not read  -0.276    not read   not read   not run   not read
r21   trials at tree stage      room held        -0.004    -0.01     +0.035    not read   not read   not run   not read
r22   revision B whole run      room held        +0.048    0.00      +0.033    not read   not read   pass      861,405
r23   ECO trial, no cures       room held        +0.027    0.00      +0.009    not read   not read   not run   not read
r24   revision B (PASS)         room held        +0.027    0.00      +0.009    not read   not read   pass      861,219
r25   revision B, shared ties   shared ties      -0.009    -0.01     not read  not read   not read   not run   832,821
r26   revision B (PASS), final  shared ties      +0.082    0.00      +0.035    172        not read   pass      832,869
r27   release runs, both        shared ties      +0.082    0.00      +0.035    172        not read   pass      832,869
r28   fresh clone, both         shared ties      +0.082    0.00      +0.035    172        not read   pass      832,869
r29   both, spares and decaps   base             +0.202    0.00      +0.031    27         not read   pass      788,482
r29   (same run)                revision B       +0.250    0.00      +0.031    not read   not read   pass      844,320
r30   revision B, load margin   revision B       +0.252    0.00      +0.033    not read   not read   pass      844,333
r31   trials, final area        revision B       +0.139    0.00      -0.002    226        not read   not run   830,260
r32   revision B (FAIL)         smaller margins  -0.065    -0.15     +0.031    226        not read   pass      835,580
r33   revision B (FAIL)         wider ties       not read  not read  -0.031    226        not read   not run   830,260
r34   trial, scan delay cells   wider ties       +0.142    0.00      -0.011    226        not read   not run   831,810
r35   revision B (PASS), final  scan delays      +0.118    0.00      +0.047    226        not read   pass      832,746
r36   release runs, both        base             +0.202    0.00      +0.031    27         not read   pass      788,482
r36   (same runs)               revision B       +0.118    0.00      +0.047    226        not read   pass      832,746
r37   fresh clone, both         base             +0.202    0.00      +0.031    27         not read   pass      788,482
r37   (same run)                revision B       +0.118    0.00      +0.047    226        not read   pass      832,746
r38   B1 ECO, first sign-off    revision B1      +0.118    0.00      +0.046    n/a (ECO)  not read   pass      832,746
r39   B1 (PASS)                 revision B1      +0.118    0.00      +0.046    n/a (ECO)  not read   pass      832,746
r40   release runs, all three   base             +0.202    0.00      +0.031    27         not read   pass      788,482
r40   (same runs)               revision B       +0.118    0.00      +0.047    226        not read   pass      832,746
r40   (same runs)               revision B1      +0.118    0.00      +0.046    n/a (ECO)  not read   pass      832,746
r41   fresh clone, all three    base             +0.202    0.00      +0.031    27         not read   pass      788,482
r41   (same run)                revision B       +0.118    0.00      +0.047    226        not read   pass      832,746
r41   (same run)                revision B1      +0.118    0.00      +0.046    n/a (ECO)  not read   pass      832,746
r42   power record, no run      r29 and r35      --        --        --        --         not read   --        --
r43   gated base (FAIL)         gated base       -0.162    -0.31     not read  not kept   not read   not read  not read
r44   gated B, stopped          gated B          not read  not read  not read  not kept   not read   not run   not read
r45   base, registers held      gated base       -0.387    -2.46     not read  not kept   not read   not read  not read
r46   B, registers held         gated B          pass      0.00      pass      not kept   not read   not run   not read
r47   base (PASS)               gated base       +0.022    0.00      +0.037    111        not read   pass      795,694
r48   B (PASS)                  gated B          +0.026    0.00      +0.037    589        not read   pass      827,954
r49   B1 (PASS)                 revision B1      +0.026    0.00      +0.037    n/a (ECO)  not read   pass      827,954
r50   base, more offset (FAIL)  gated base       -3.585    -10.13    not read  not kept   not read   not run   not read
r51   base again (PASS), final  gated base       +0.022    0.00      +0.037    111        not read   pass      795,694
r52   release runs, all three   gated base       +0.022    0.00      +0.037    111        not read   pass      795,694
r52   (same runs)               gated B          +0.026    0.00      +0.037    589        not read   pass      827,954
r52   (same runs)               revision B1      +0.026    0.00      +0.037    n/a (ECO)  not read   pass      827,954
r53   fresh clone, all three    gated base       +0.022    0.00      +0.037    111        not read   pass      795,694
r53   (same run)                gated B          +0.026    0.00      +0.037    589        not read   pass      827,954
r53   (same run)                revision B1      +0.026    0.00      +0.037    n/a (ECO)  not read   pass      827,954
r54   setup margin, all three   gated base       +0.147    0.00      +0.032    111        not read   pass      795,763
r54   (same run)                gated B          +0.186    0.00      +0.047    589        not read   pass      827,967
r54   (same run)                revision B1      +0.186    0.00      +0.047    n/a (ECO)  not read   pass      827,967
r55   release runs, all three   gated base       +0.147    0.00      +0.032    111        not read   pass      795,763
r55   (same runs)               gated B          +0.186    0.00      +0.047    589        not read   pass      827,967
r55   (same runs)               revision B1      +0.186    0.00      +0.047    n/a (ECO)  not read   pass      827,967
r56   fresh clone, all three    gated base       +0.147    0.00      +0.032    111        1,549      pass      795,763
r56   (same run)                gated B          +0.186    0.00      +0.047    589        2,267      pass      827,967
r56   (same run)                revision B1      +0.186    0.00      +0.047    n/a (ECO)  n/a (ECO)  pass      827,967
r57   power, SRAMs counted      1.3 base         --        --        --        --         not read   --        --
r57   (same runs)               1.3 B and B1     --        --        --        --         not read   --        --
r58   P13 trial, base (FAIL)    1.3 base         pass      0.00      -0.002    111        not read   not run   not read
r59   two ECO rounds, base      1.3 base         +0.166    0.00      +0.050    111        not read   pass      793,909
r60   P13 trial, B (FAIL)       1.3 B            not read  not read  -0.006    589        not read   not run   not read
r61   two ECO rounds, B (FAIL)  1.3 B            pass      0.00      pass      589        not read   not run   not read
r62   port guard, B (FAIL)      1.3 B            pass      0.00      pass      589        not read   pass      not read
r62   (same run)                revision B1      pass      0.00      pass      n/a (ECO)  not read   pass      not read
r63   port guard, B             1.3 B            +0.187    0.00      +0.034    589        not read   pass      825,577
r64   fresh clone, all three    1.4 base         +0.166    0.00      +0.050    111        1,549      pass      793,909
r64   (same run)                1.4 B            +0.187    0.00      +0.034    589        2,267      pass      825,577
r64   (same run)                revision B1      +0.187    0.00      +0.034    n/a (ECO)  n/a (ECO)  pass      825,577
r65   release runs, all three   1.4 base         +0.166    0.00      +0.050    111        1,549      pass      793,909
r65   (same runs)               1.4 B            +0.187    0.00      +0.034    589        2,267      pass      825,577
r65   (same runs)               revision B1      +0.187    0.00      +0.034    n/a (ECO)  n/a (ECO)  pass      825,577
r66   exposure of release 1.4   1.4 base         --        --        --        111        1,549      --        --
r66   (same run)                1.4 B            --        --        --        589        2,267      --        --
r67   trials at global route    1.5 base         +0.322    0.00      not read  6          63         not run   not read
r67   (same trials)             1.5 B            -0.200    -0.29     not read  528        329        not run   not read
r68   power, SRAMs complete     1.2 and 1.4      --        --        --        --         --         --        --
r69   fresh clone (base PASS)   1.5 base         +0.274    0.00      +0.033    6          63         pass      not read
r69   (same run, FAIL)          1.5 B            -0.304    -1.09     not read  528        329        not run   not read
r70   mended flow, superseded   1.5 base         +0.231    0.00      +0.048    6          73         not run   783,169
r70   (same run)                1.5 B            +0.155    0.00      +0.041    347        406        pass      820,666
r70   (same run, FAIL)          revision B1      +0.155    0.00      +0.041    n/a (ECO)  n/a (ECO)  pass      820,666
r71   fresh clone, all three    1.5 base         +0.230    0.00      +0.048    6          73         pass      783,169
r71   (same run)                1.5 B            +0.155    0.00      +0.041    347        406        pass      820,666
r71   (same run)                revision B1      +0.148    0.00      +0.041    n/a (ECO)  n/a (ECO)  pass      820,666
r72   release runs, all three   1.5 base         +0.230    0.00      +0.048    6          73         pass      783,169
r72   (same runs)               1.5 B            +0.155    0.00      +0.041    347        406        pass      820,666
r72   (same runs)               revision B1      +0.148    0.00      +0.041    n/a (ECO)  n/a (ECO)  pass      820,666
r73   mended RTL (FAIL)         1.6 base         +0.293    0.00      +0.024    38         1,088      pass      784,675
r73   (same run, FAIL)          1.6 B            +0.171    0.00      +0.043    362        326        pass      829,253
r73   (same run, FAIL)          revision B1      +0.171    0.00      +0.043    n/a (ECO)  n/a (ECO)  pass      829,253
r74   fresh clone, all three    1.6 base         +0.279    0.00      +0.057    38         1,088      pass      786,747
r74   (same run, FAIL)          1.6 B            +0.117    0.00      +0.057    362        326        pass      830,631
r74   (same run, FAIL)          revision B1      +0.095    0.00      +0.058    n/a (ECO)  n/a (ECO)  pass      830,631
r75   release 1.5's B again     1.5 B            not read  not read  not read  347        406        not run   not read
r76   tree runs, base and B     1.6 base         +0.279    0.00      +0.057    38         1,088      pass      786,747
r76   (same runs, B open)       1.6 B            +0.117    0.00      +0.057    362        326        pass      830,631
r76   (same runs, B1 open)      revision B1      +0.095    0.00      +0.058    n/a (ECO)  n/a (ECO)  pass      830,631
r77   B's ECO, old hold margin  1.6 B            +0.171    0.00      +0.043    362        326        not run   not read
r78   B's tree kept, B1 on it   1.6 B            +0.156    0.00      +0.055    362        183        not run   819,686
r78   (same run)                revision B1      +0.134    0.00      +0.055    n/a (ECO)  n/a (ECO)  not run   not read
r79   B1 routing trials         revision B1      not read  not read  not read  n/a (ECO)  n/a (ECO)  not run   not read
r80   fresh clone, all three    1.6 base         +0.279    0.00      +0.057    38         1,088      pass      786,747
r80   (same run, goals row)     1.6 B            +0.156    0.00      +0.055    362        183        pass      819,686
r80   (same run, goals rows)    revision B1      +0.134    0.00      +0.055    n/a (ECO)  n/a (ECO)  pass      819,686
r81   release 1.5's base again  1.5 base         not read  not read  not read  not read   73         not run   not read
r82   tree runs, all three      1.6 base         +0.279    0.00      +0.057    38         1,088      pass      786,747
r82   (same runs, B passes)     1.6 B            +0.156    0.00      +0.055    362        183        pass      819,686
r82   (same runs, B1 open)      revision B1      +0.134    0.00      +0.055    n/a (ECO)  n/a (ECO)  pass      819,686
r83   B1 routing, nets held     revision B1      not read  not read  not read  n/a (ECO)  n/a (ECO)  not run   not read
r84   B1 again on r80's B       revision B1      +0.133    0.00      +0.055    n/a (ECO)  n/a (ECO)  pass      819,686
r85   release runs, all three   1.6 base         +0.279    0.00      +0.057    38         1,088      pass      786,747
r85   (same runs)               1.6 B            +0.156    0.00      +0.055    362        183        pass      819,686
r85   (same runs)               revision B1      +0.133    0.00      +0.055    n/a (ECO)  n/a (ECO)  pass      819,686
===== ========================= ================ ========= ========= ========= ========== ========== ========= =================
