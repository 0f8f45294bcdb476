.. ==========================================================================
.. runs.rst  Table of the implementation runs
.. ==========================================================================

=========================
Warbler-RSE runs
=========================

Each run that decided something has a record of its own in this folder. The
table below lists them in order. Slacks are the worst of core_clk at SS in
the func mode, and area is standard-cell area without the macros unless the
entry says otherwise.

======  ========  ==================  ========  =======  ========  ========  =====  ================
Run     Commit    Stage reached       WNS (ps)  TNS      Hold      Overflow  DRC    Area (um2)
======  ========  ==================  ========  =======  ========  ========  =====  ================
R001    db06219   synthesis           +2 est.   n/a      n/a       n/a       n/a    11,263 with SRAMs
R002    db06219   detailed placement  +19.1     0        -7.0 id.  n/a       n/a    5,344
R003    0ee0d5c   routed, GDS         +44.3     0        +8.5 FF   0         0      5,801
R004    8d8772c   routed, GDS         +26.9     0        +3.0 FF   0         0      5,825
R005    6569e63   sign-off PASS       +39.6     0        +6.0 FF   0         0      5,700
R009.1  5d35d05   routed, GDS         +24.6     0        +9.1 FF   0         0      5,633
R009.2  3419d0b   routed, GDS         +44.1     0        +8.8 FF   0         0      not kept
R009.3  658d7f0   routed, GDS         +26.6     0        +3.0 FF   0         0      5,782
R009    cfbad72   sign-off PASS       +29.7     0        +11.3 FF  0         0      5,684
R010    de3f35d   release PASS        +29.7     0        +11.3 FF  0         0      5,684
R011    9b22f95   ECO, 30 of 31 pass  +32.7     0        +11.3 FF  0         0      5,690.5
R012    956bd0a   release PASS, both  +32.7     0        +11.3 FF  0         0      5,690.5
R014.A  74ad9a9   routed, GDS         +1.9      0        +5.2 FF   0         0      5,638.1
R014.B  73d05c6   routed, GDS         +0.0      0        +5.2 FF   0         0      5,514.3
R014.C  73d05c6   routed, GDS         +6.4      0        +5.2 FF   0         0      5,462.5
R014.D  ec25d7c   routed, GDS         +5.7      0        +5.2 FF   0         0      5,526.7
R015    a30175b   release PASS        +12.3     0        +3.3 FF   0         0      5,406.7
R016    74fcd4c   clock tree, trial   -42.7     -855     n/a       n/a       n/a    5,508.1 flow
R018.A  92fa655   routed, GDS         +5.5      0        +8.3 FF   0         0      5,448.4 flow
R018.B  fed56bb   routed, GDS         +13.2     0        +7.7 FF   0         0      5,436.8 flow
R019    cf6aefd   release PASS        +13.2     0        +7.7 FF   0         0      5,436.8
R020    e756a76   detailed placement  +17.0     0        -6.9 id.  n/a       n/a    5,554.1 flow
R021.A  5455ec4   sign-off, stopped   +13.3     0        +7.3 FF   0         0      5,657.0 flow
R021.B  db84ca1   sign-off, record    +12.7     0        +7.4 FF   0         0      5,682.3
R022.A  aa5d1c4   trial, 11 failed    -1.0      -1.0     +7.3 FF   0         0      5,657.0 flow
R022    aa5d1c4   trial, record       +12.7     0        +7.4 FF   0         0      5,682.3
R023    c36f068   release PASS        +12.7     0        +7.4 FF   0         0      5,682.3
R024    016cfeb   trial, frozen PASS  n/a       n/a      n/a       0         0      5,682.3
R025    ed19a6d   ECO sign-off PASS   +11.7     0        +7.4 FF   0         0      5,682.3
R026    c95ba2b   release PASS, both  +11.7     0        +7.4 FF   0         0      5,682.3
R027    aacea34   synthesis (rf)      -53 est.  n/a      n/a       n/a       n/a    2,517.6 rse_rf
R028.1  43f7408   global route (rf)   +30.9     0        -8.8 id.  0         n/a    2,995.5 rse_rf
R028.2  43f7408   global route (rf)   +37.3     0        -9.8 id.  0         n/a    2,994.2 rse_rf
R029    22e1cdb   sign-off, record    +14.7     0        +8.0 FF   0         0      3,183.0 rse_rf
R030    d48f5b4   sign-off PASS       +12.8     0        +8.6 FF   0         0      3,183.2 rse_rf
R031    bb0f16f   release PASS, all   +12.8     0        +8.6 FF   0         0      3,183.2 rse_rf
R033    9963376   ECO sign-off PASS   +3.5      0        +7.4 FF   0         0      5,682.3 rse
R033    9963376   ECO sign-off PASS   +2.4      0        +7.4 FF   0         0      5,682.3 rse_eco2
R033    9963376   ECO sign-off PASS   +12.8     0        +8.6 FF   0         0      3,183.2 rse_rf
R034    fea8228   release PASS, all   +3.5      0        +7.4 FF   0         0      5,682.3 rse
======  ========  ==================  ========  =======  ========  ========  =====  ================

"est." is synthesis's own layout estimate, and "id." a slack with ideal
clocks before hold repair. R001 to R004 and R009.1 to R009.3 give the
flow's own slacks, and R005 and R009 sign-off's. R009.1 to R009.3 are the
layouts of the three attempts on the lane share in record R009. R006 and
R008 record the mutant checks and R007 the hand-off views, and need no row.
R013 breaks down release 1.1's layout and needs no row. R014.A to R014.D
are the routed layouts of release 1.2 with the flow's own slacks after
the recovery stage: R014.B ran 73d05c6 with no setup kept by recovery,
and R014.C ran it with the placement's timing-driven buffers left out, a
change taken back. R014.D is the release layout. R015 is the release of
1.2 from a clean checkout, with sign-off's slacks and its area without
taps; its full-load power target is open. R011 is the ECO of
release 1.1 on the routed layout of R009; its
sign-off passed every check but the record, which R012 wrote. R012 is
the release of 1.1, whose row gives the ECO layout's figures. From R016
on, the period is 833 ps. R016 is the trial of release 1.2's netlist at
that period, with the functional mode's slack at SS on placement
parasitics and the flow's cell area with taps. R017 records two findings
of the flow and needs no row. R018.A and R018.B are the routed layouts of
the closure at 833 ps, with sign-off's slacks and the flow's cell area
without taps; R018.B is the layout of release 1.3. R019 is the release
of 1.3 from a clean checkout, with sign-off's slacks and area.
R020 places release 1.4's spare groups, with the placement's own slack
and the flow's cell area with taps. R021.A and R021.B are the routed
layouts with the spares, with sign-off's slacks: on R021.A the spare
flops ran on free-running core_clk and the run was stopped once its lane
share missed; R021.B, the layout of release 1.4, passed every check but
the record, which it renewed.
R022.A and R022 are the metal-only readiness trials on layouts A and B of
R021, with sign-off's slacks; R022.A ran on a base whose tie nets shared
their cells' names, which stopped its netlist checks. R023 is the release
of 1.4 from a clean checkout.
R024 prepares engineering change 2 and proves the held-wire route on the
readiness patch with sign-off's frozen check alone (V5 to M9 kept); its
row gives that run. R025 is the change on the 1.4 layout with sign-off's
slacks, the layout of release 1.5.
R026 is the release of 1.5 from a clean checkout; its row gives the ECO
layout, and 1.4's rebuilt layout read as in R023.
R027 to R029 belong to the derivative rse_rf. R027 is its trial
synthesis, with synthesis's estimate. R028.1 and R028.2 are its two
arrangements placed without spares and globally routed before the clock
tree, with placed slacks and the placement's cell area; R028.1 is kept.
R029 is its first full pass with sign-off's slacks and area, which failed
only the record item. R030 removes four clock buffers that drove nothing
and passes sign-off with the record run.
R031 is the release of 1.6 from a clean checkout, with releases 1.4 and
1.5 rebuilt and signed off beside rse_rf; its row gives rse_rf's layout,
and 1.4's and 1.5's read as in R026.
R032 records that the shift mode did not time scan_en and that CI proved
the synthesized netlist rather than the placed one, and changes no
layout, so it needs no row. R033 is engineering change 3 on the layouts
of releases 1.4, 1.5 and 1.6, one row a level with sign-off's slacks,
after its timing figures were recorded anew.
R034 is the release of 1.4.1, 1.5.1 and 1.6.1 from a clean checkout; its
row gives rse, and rse_eco2 and rse_rf read as in R033.
