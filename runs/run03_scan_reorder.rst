Run 03: scan reorder kept off functional buffers, first full sign-off
=====================================================================

The first full sign-off of run 02's layout failed equivalence, the RTL
comparison and every gate-level run of the final netlist, while the
synthesized netlist passed:

::

  FAIL  equiv  registers: 26 of 19254 registers' next states differ from the synthesised netlist
               macros: 1 of 2456 macro inputs differ: u_source.u_sram.u_macro/wd_in[214]

The netlist after placement was equal to the RTL and the one after the
clock tree was not. The first difference, ``wd_in[214]``, led to a
repair buffer whose input had moved to another flip-flop. The scan
reorder after the clock tree moves the input of the buffer between a
chain's old last flip-flop and ``scan_out``, and it picked a buffer that
also fed functional loads. Now only a buffer that feeds nothing but the
port is moved, and otherwise the port gets a buffer of its own. The
netlist after the clock tree was then proved equal to the RTL.

The same run had one port register 52.9 ps from the mean clock arrival
against 50 ps, so the tree step now pulls in registers from 30 ps late
instead of 35 ps.

================== =========== =========== ========= ===== ==========
Stage              Setup WNS   Hold WNS    Overflow  DRC   Area um2
================== =========== =========== ========= ===== ==========
global route       +114.3 ps   +5.9 ps     0         n/a   n/a
sign-off, routed   +121 ps     +5.8 ps     n/a       pass  42,278
================== =========== =========== ========= ===== ==========

The full sign-off of this layout passed 26 checks, among them
equivalence, gate simulation, DRC, LVS, routing, coverage and mutants.
Two failed. The port register ``u_candgen.record_hit_vector_q[105]`` is
still 53.0 ps from the mean at the slow corner: its estimated lateness
before routing was under the new threshold. The static drop was not
measured because the configured M9 source points lay off the straps
(the VDD and VSS strap positions had been swapped); the sources were
corrected for the next run.

A run of the power and drop checks alone, with the corrected sources,
then read 3.38% on VDD (23.7 mV at window bank 7, against 3%) and a
passing VSS at 131.7 mW. The VDD bumps of the assumed 50 um grid leave
the south-east banks between bump rows.
