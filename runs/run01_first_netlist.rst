Run 01: first netlist to GDS
============================

The first complete RTL (63,547 cells after synthesis, 17,260 flip-flops,
ten macros) was taken through the whole layout flow on the designed
floorplan: die 280.80 um square, core 272.16 um square, 53.3% starting
utilization after the scan swap and taps.

Synthesis estimated -343 ps on the pattern generator of the candidate
scheduler (``u_candgen.pattern_dy_q`` from ``pv_first_q``), -306 ps from
the ``rec_valid`` input into the writer's credit counter, and -288 ps on
the alignment strip, whose 704 multiplexers share a few select
registers. After placement the timer found only -42 ps, because the
estimate's wire model is pessimistic for short nets.

Global routing overflowed by 13 tracks, each time one track over at the
pin edges of banks 0, 4 and 5, so the flow's gate stopped before
detailed routing. The run was forced past the gate once to see the rest
of the flow.

=================== ============ ============ ========= =========
Stage               Setup WNS    Hold WNS     Overflow  Area um2
=================== ============ ============ ========= =========
placement (ideal)   -42.3 ps     n/a          n/a       n/a
clock tree          +21.7 ps     +7.6 ps      n/a       40,809
global route        +23.6 ps     +7.7 ps      13        n/a
final, extracted    +37.0 ps     +4.7 ps      n/a       41,320
=================== ============ ============ ========= =========

Detailed routing ended with 0 violations and 1,184,014 um of wire, and
4,438 hold buffers were inserted. The result link's ``res_ready`` pin had
been placed on the west edge, so ``res_ready`` to ``res_data`` crossed the
die and missed by 22 ps at one placement.

Fixes that followed: the RTL was pipelined at the three places above
(run 02), ``res_ready`` moved to the east edge with the rest of the
result link, and the overflow at the bank pin edges was taken up in the
floorplan. Sign-off was not run on this layout.
