Run 02: pipelined RTL, overflow taken up
========================================

The RTL was pipelined where run 01's paths pointed: the scheduler's next
group is formed two cycles ahead, the rate term is split over stages,
the alignment selects are copied so that each copy drives at most 24
multiplexer bits, and the stream inputs reach only port registers. The
synthesis estimate moved from -322 ps (TNS -382 ns) to -100 ps
(TNS -3.9 ns) for 3.5% more cells, at unchanged results, throughput and
PV latency (testbench workload: 7,818 cycles per superblock, PV latency
11 and 12 cycles).

The overflow of run 01 sat in the column along the pin edges of banks 0
and 4, where each of the 256 write-bus bits climbs to reach all eight
banks beside the read buses of those banks. A soft corridor of 12 um
keeps logic out of that column, the pin-edge halos are 4 um, the macros'
M5 straps stand 2.6 um off the pin edges and their M6 straps have twice
the core pitch. The south row is mirrored so that both rows turn their
read ports to the datapath band. ``res_ready`` moved to the east edge
with the rest of the result link.

Sign-off's crossing check then failed on the reset synchronizer, whose
first stage also fed a parallel copy of the second stage, and on the
acknowledge and taken-tag synchronizers, where the final scan order put
other scan data between the two stages. The copy was removed and the
scan reorder keeps each synchronizer pair adjacent.

=================== ============ ============ ========= ========= ==========
Stage               Setup WNS    Hold WNS     Overflow  DRC       Area um2
=================== ============ ============ ========= ========= ==========
synthesis estimate  -64.8 ps     n/a          n/a       n/a       38,114
after clock tree    +45.4 ps     +2.4 ps      n/a       n/a       n/a
global route        +67.3 ps     +6.2 ps      0         n/a       n/a
final, extracted    +77.7 ps     +5.7 ps      n/a       0         42,278
=================== ============ ============ ========= ========= ==========

The design has 65,291 cells and 19,254 flip-flops after synthesis and
ends at 57% utilization of the 272.16 um square core. The whole layout,
from the netlist to GDS, took about six minutes on 8 threads.
