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
======  ========  ==================  ========  =======  ========  ========  =====  ================

"est." is synthesis's own layout estimate, and "id." a slack with ideal
clocks before hold repair. R001 to R004 give the flow's own slacks, and R005
sign-off's. R006 records the surviving mutants and needs no row.
