.. ============================================================================
.. p07_partition_signoff.rst  rcx_port with its M7 straps re-placed
.. ============================================================================

=========================================
P07 rcx_port with its M7 straps re-placed
=========================================

P07 is P06 with one change in ``flow/rcx_port/pdn.tcl``. The M7 straps,
which are the partition's supply pins, alternate VSS and VDD every 5.4 um.
Their offset moved from 2.0 to 0.945 um, so that 13 straps of each net span
the core and the outermost strap of each net lies 6.07 um from its edge of
the core. In P06 the last VDD strap ended 10.4 um short of the east edge.

The partition was rebuilt from the floorplan. The whole ``signoff run``,
with ``--record``, passed:

::

  PASS  ir           2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... die_area_um2=8259.6 core_area_um2=7835.6 cell_area_um2=4535.6
           power_mw=18.496 setup_slack_ns=0.058317 hold_slack_ns=0.010357
  SIGNOFF PASS rcx_port: 26 passed; not applicable: frozen, macros,
           antenna, rebuilt, levels, goals, faults, record

The figures before and after are listed below.

=============================  ==============  ==============
Figure                         P06             P07
=============================  ==============  ==============
IR drop VDD, TT                0.551% (FAIL)   0.457%
IR drop VSS, TT                passed          0.414%
Setup WNS, SS                  +58.2 ps        +58.3 ps
Hold WNS                       +10.1 ps        +10.4 ps
Cell area                      4,535.6 um2     4,535.6 um2
Mean register clock at SS      101.7 ps        101.7 ps
=============================  ==============  ==============

The record check is not applicable in a run that writes the record, so the
figures above now stand in ``runs/signoff.csv`` for the next runs to meet.
