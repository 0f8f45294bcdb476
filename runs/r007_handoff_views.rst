.. ==========================================================================
.. r007_handoff_views.rst  Hand-off views and their load into a parent
.. ==========================================================================

===========================================
R007 Hand-off views of the routed block
===========================================

``make handoff`` builds the hand-off set in build/handoff from the routed
layout of the final stage (final.def with SHA-256 03e0acb8). Nothing is
laid out again. Each file is rebuilt only when the content of its inputs
changes, and a GDS merged from an older DEF is refused. The set holds the
following files.

=====================  ====================================================
File                   Content
=====================  ====================================================
rse.gds                merged layout, SRAMs as abstracts as in sign-off
rse.lef                abstract with pins, supply pins and obstructions
rse_SS/TT/FF.lib       timing models of the functional mode
rse.v                  final netlist without fill, decap and taps
rse_physical.v         final netlist with them, supplies connected
rse_SS/TT/FF.spef      parasitics, one extraction for all three corners
rse_func/shift.sdc     copies of the two mode files
rse_power_TT.rpt       power of the three workloads by unit, an estimate
=====================  ====================================================

The abstract and the three timing models are committed under views/, and
``make views`` refreshes them. The ASAP7 kit has one set of extraction
rules, so the three SPEF files are the same extraction. The power report
is the own checks' report of the routed layout, headed as an estimate that
rests on the SRAM views and models.

Abstract
========

The block is 123.66 by 185.49 um. The grid's pins are its M9 straps
alone, so the abstract's session adds the M8 straps to each supply pin
before the abstract is written. Every layer in use is blocked over the
whole outline, M1 to M9 and the six threshold implants, so a parent routes
no signal across the block.

Timing models
=============

Each corner's model is written in a session of its own with only that
corner's libraries, the routed database and its SPEF. The session reads
the functional constraints without the ``set_driving_cell`` line, since
the model would count the clock port's driving cell into every arc. The
port budgets do not enter the model, since a model written without the port
delays was identical byte for byte. Integration gets them from the SDC
copies. The sessions gave these worst slacks, against +33.1 ps setup at
SS and +6.2 ps hold at FF in the final stage, whose constraints leave
scan_en free and keep the input drive.

======  ==============  =============
Corner  Setup (ps)      Hold (ps)
======  ==============  =============
SS      +33.1           +28.8
TT      +199.8          +14.9
FF      +273.9          +4.0
======  ==============  =============

The rebuilt check compares the committed views with the built ones::

  PASS  rebuilt      4 of 4 items passed, 1 s

Load into a parent
==================

``make handoff-parent`` reads the technology LEF, views/rse.lef and one
corner's Liberty in OpenROAD, writes a parent that instantiates rse once
with every port brought out, links it and times it with
scripts/parent_load.sdc. That SDC creates core_clk and cfg_clk on the
parent's ports, propagates them and puts every port at the clock edge, so
the reports give the block's own figures. The Liberty pins matched the
abstract's 335 signal pins at every corner. The report begins::

  abstract views/rse.lef
    class BLOCK, size 123.660 x 185.490 um
    signal pins 335
      layer  edge      pins
      M4     west       206
      M5     north      112
      M5     south       17
    supply pins
      pin    layer  shapes
      VDD    M8         16
      VDD    M9         11
      VSS    M8         17
      VSS    M9         11
    obstructions over the whole outline on LVTN, LVTP, M1, M2, M3, M4,
    M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP

The timing figures, counted from the clock at the block's port, are
given in the table below.

======================================  ========  ========  ========
Figure (ps)                             SS        TT        FF
======================================  ========  ========  ========
core_clk insertion delay, max           273.0     203.9     167.4
cfg_clk insertion delay, max            242.3     181.0     149.5
fill_valid setup                        +5.2      -15.6     -30.3
fill_valid hold                         169.8     140.1     122.4
s_axil_awvalid setup                    -49.3     -50.2     -52.7
s_axil_awvalid hold                     140.1     120.2     106.8
done clock to output, max               388.7     279.8     219.7
s_axil_rdata[0] clock to output, max    385.1     275.8     215.4
======================================  ========  ========  ========

The hold checks at the inputs fail in these reports by the hold figures
above, because the parent has no tree and launches at the clock port. A
parent whose tree is balanced to the block's launches about one insertion
delay later, which covers them.

With all three corners loaded in one session, both OpenROAD and sta gave
the SS insertion delay at every corner for ``report_clock_latency
-include_internal_latency``, while the arcs took each corner's library.
The test therefore loads one corner a session.

Not checked
===========

- No parent was placed or routed, so pin access under the obstructions
  and a grid landed on the M8 and M9 pins are untried.
- The budgets were not timed against a parent's tree, and the shift mode
  has no timing model.
- The models were compared with the block's own timing only through the
  sessions' worst slacks above.
- The power simulation was not rerun. The report is the one that the own
  checks made on the same DEF and SPEF, which the copy step confirms
  through their stamps.
- The abstract carries no antenna figures.

Renewal on the layout of R009
=============================

The figures above are those of the R005 layout. The committed views were
renewed from the routed layout of R009 (commit cfbad72), and in the clean
checkout of that run ``make handoff`` and ``make handoff-parent`` ran again
and passed, and sign-off's rebuilt check proved the committed views equal
to the build.
