Run 05: M8 and M9 mesh for the static drop
==========================================

With the bump sources of the integration notes (each rail every 50 um
on M9), VDD dropped 3.38% (23.7 mV) at window bank 7 against 3%, while
VSS passed. This run was made on the four-lane netlist of the RTL freeze
at 4b9a2c4, in a side folder, with only the grid changed.

The drop map put VDD at 13 to 24 mV almost everywhere, even in the west
column far from the banks, and VSS at 6 to 14 mV with fewer bumps (25
against 34). Each layer's share at bank 7 was read from an own drop
analysis of the same DEF and power report, which gave the same
23.67 mV, by setting one layer's resistance near zero at a time:

================ ============ ===============
Layer            Drop (mV)    With the layer
                              near zero (mV)
================ ============ ===============
M9               10.84        1.35
M8 and V8        5.19         2.21
M7 and V7        3.28         1.18
M6 and V6        1.83         1.83
M5 and V5        1.42         1.42
M4 pins and V4   1.10         1.10
total            23.67        9.10
================ ============ ===============

Two thirds of the drop was in the mesh. Every VDD bump row
(y = 9.32 + 50j um) lay on a VSS M8 strap, 12.5 um from the nearest VDD
M8 strap, so all the bump current ran along 6.5 to 12.5 um of a 1.6 um M9
strap (0.25 ohm/um) before it reached M8. The VSS bumps sat on VSS M8
and M9 crossings. The bank supply pins were complete: each of the 109
VDD M4 pins of a bank is tapped by all six M5 straps. The south-east
banks were worst by position only.

The mesh now has 2.0 um straps on M8 and M9 (the technology LEF's
largest M8 width, and the deck's largest on both), M9 with one strap of
each rail every 25 um as before, and M8 with one every 12.5 um. Offsets
follow from the core origin and the bump positions, and the grid builder
was run on empty dies of every multiple of 2.16 um from 254.88 to
274.32 um and on 280.80 um: each bump point in the core lay on a strap
of its own net. M7 and everything below are unchanged, so no signal
track was lost (wire length 1,218,023 um against 1,220,983).

==================== ========================== ==========================
Run                  VDD                        VSS
==================== ========================== ==========================
before               3.38%, 23.7 mV, bank 7     1.97%, 13.8 mV
after                1.30%, 9.09 mV, bank 7     1.34%, 9.37 mV, bank 2
==================== ========================== ==========================

Both figures come from sign-off runs of the power and drop checks
alone. A run of the routing, grid and DRC checks on the new layout
passed with 0 router violations. The stock marker V7.M8.AUX.2, which is
not judged, grew from 14,158 to 34,994 with the larger V7 arrays.
