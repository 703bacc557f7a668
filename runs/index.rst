..
   ===========================================================================
   index.rst
   Table of implementation runs
   ===========================================================================

####
Runs
####

Each run that decided something has a record in this folder. The table
gives its main figures at the slow corner in function mode. Slack is in ps,
area is standard-cell area in um2.

=====  ========  ==================  ==========  =========  ==========  ===========  ==========  =========  ===========
Run    Level     Stage reached       WNS         TNS        Hold        Overflow     DRC         Area       Record
=====  ========  ==================  ==========  =========  ==========  ===========  ==========  =========  ===========
R01    slice     synthesis           +63 (est.)  0          n/a         n/a          n/a         3,181      r01
R02    slice     detailed placement  +133.9      0          +19.0       n/a          n/a         n/a        r02
R02    top       detailed placement  -173.1      -605       +50.3       n/a          n/a         n/a        r02
R03    top       detailed placement  -5.1        -7.3        +30.6      n/a          n/a         3,549      r03
R04    slice     routed, GDS         +126.0      0          +9.5 (FF)   3 edges      0           3,800      r04
R05    top       routed, GDS         +9.5        0          +10.7 (FF)  none         0           3,568      r05
R06    slice     whole sign-off      +123.4      0          +8.2 (FF)   none         pass        3,800      r06
R07    top       first sign-off      +81.0       0          -22.7 (FF)  none         pass        3,568      r07
R07    slice     whole sign-off      +123.4      0          +8.2 (FF)   none         pass        3,800      r07
R07    top       whole sign-off      +91.8       0          +7.3 (FF)   none         pass        3,611      r07
R08    both      make signoff        +91.8       0          +7.3 (FF)   none         pass        3,611      r08
R09    both      mutant proofs       n/a         n/a        n/a         n/a          n/a         n/a        r09
R10    top       first sign-off      +57.8       0          +9.3 (FF)   none         pass        3,710      r10
R10    slice     whole sign-off      +123.4      0          +8.2 (FF)   none         pass        3,800      r10
R10    top       whole sign-off      +57.8       0          +9.3 (FF)   none         pass        3,710      r10
R11    both      release sign-off    +57.8       0          +9.3 (FF)   none         pass        3,710      r11
R12    both      SPEF comparison     n/a         n/a        n/a         n/a          n/a         n/a        r12
R13    top       routed, re-timed    +58.5       0          +11.3 (FF)  n/a          n/a         3,710      r13
R14    top       RTL bench, scan     n/a         n/a        n/a         n/a          n/a         n/a        r14
R15    slice     whole sign-off      +134.8      0          +8.5 (FF)   none         pass        4,215      r15
R15    top       first sign-off      +44.4       0          +8.6 (FF)   none         pass        3,688      r15
R15    top       main figures        +57.6       0          +7.6 (FF)   none         n/a         3,731      r15
R16    both      release sign-off    +57.6       0          +7.6 (FF)   none         pass        3,731      r16
R17    top       metal-only ECO      +59.8       0          +7.6 (FF)   none         n/a         3,731      r17
R17    top       ECO whole sign-off  +57.6       0          +7.6 (FF)   none         pass        3,731      r17
R18    both      gate-level scan     n/a         n/a        n/a         n/a          n/a         n/a        r18
R19    both      power breakdown     n/a         n/a        n/a         n/a          n/a         n/a        r19
R20    slice     routed, GDS         +111.6      0          +11.5 (FF)  none         n/a         3,796      r20
R21    both      release sign-off    +56.2       0          +8.1 (FF)   none         pass        3,704      r21
R22    top       routed, GDS         +50.9       0          +9.6 (FF)   none         n/a         n/a        r22
R23    both      gate-level scan     n/a         n/a        n/a         n/a          n/a         n/a        r23
R24    slice     global route        +85.5       0          +16.7       87,628 tr.   n/a         n/a        r24
R24    slice     routed, GDS         +90.1       0          +6.7 (FF)   9 tracks     0           n/a        r24
R25    top       global route        +30.1       0          +36.1       3,724 tr.    n/a         n/a        r25
R25    top       routed, GDS         +53.0       0          +10.0 (FF)  passed       0           n/a        r25
R26    slice     whole sign-off      +122.2      0          +13.7       none         pass        3,921      r26
R26    top       whole sign-off      +47.2       0          +11.5       none         pass        3,833      r26
R27    both      release sign-off    +47.2       0          +11.5       none         pass        3,833      r27
R28    top       2.0 read at 908 ps  -48.0       n/a        n/a         n/a          n/a         n/a        r28
R29    slice     whole sign-off      +35.0       0          +11.6       none         pass        3,933      r29
R29    top       whole sign-off      +6.7        0          +13.5       none         pass        3,753      r29
R30    top       whole sign-off      +54.4       0          +13.5       none         pass        3,753      r30
R31    both      release sign-off    +54.4       0          +13.5       none         pass        3,753      r31
R32    both      mutant proofs       n/a         n/a        n/a         n/a          n/a         n/a        r32
R33    slice     whole sign-off      +49.3       0          +13.9       none         pass        3,916      r33
R33    top       whole sign-off      +38.6       0          +14.0       none         pass        3,739      r33
R34    both      release sign-off    +38.6       0          +14.0       none         pass        3,739      r34
R35    top       routed, GDS         +6.8        0          +13.6 (FF)  none         n/a         n/a        r35
R35    top       routed, GDS         +44.5       0          +13.7 (FF)  none         n/a         n/a        r35
R35    both      release sign-off    +44.1       0          +13.9       none         pass        3,690      r35
=====  ========  ==================  ==========  =========  ==========  ===========  ==========  =========  ===========
