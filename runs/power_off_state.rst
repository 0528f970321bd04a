Power-off simulation: every register and flop of the top
=========================================================

The power-off simulation checked the top's ports and control outputs on every
run, but its register check was a list of 11 groups picked by hand, compiled
on the RTL only. It held no merge chain data, no W FIFO data and no fill
credit input flops, and the netlist run checked no register at all. The bench
now includes a list of the top's own state that the build writes at each run,
and a bit at X in any of the 400 cycles with the slices off fails it.

- On the RTL the list comes from a synthesis at the lowest effort, whose
  register record names every register bit of the source, merged and removed
  ones included. Its netlist places the 31 clock gates and the 11 SRAMs, and
  the clamps, which are modules of their own, give their outputs.
- On a netlist the list holds every cell of the types DFF*, SDF*, DHL*, DLL*
  and ICG* in the top's own hierarchy (Q or QN, and the clock gate's latch
  inside the cell model), with the slices left out. A flat layout netlist has
  no clamp modules, so only the synthesis netlist adds clamp outputs.

Both lists fail when empty. The lists are in ``build/h_sim/state_rtl`` and
``build/h_sim/state_netlist``, written by ``scripts/top_state.py``.

Registers unknown before the change of the sequence
---------------------------------------------------

With the full list the RTL run failed at first, and it failed in the same
cycles with no force on the slices, so none of it came from the power-off.

- 4,458 bits were unknown at power-down: the restore path (fill, desc's
  restore context), never used before power-down, and the lookup masks.
- While off, desc's candidate registers (next_simd_q, next_segs_q, same_*,
  stage3_desc_q) and bcast's beat counters went unknown. A request reads the
  descriptors of all eight groups for its wave, and those of waves never
  launched have no reset. The beat counters read lookup mask rows that no
  commit had written.
- On the synthesis netlist, lookup's write_mask_q and write_valid_q (257 bits)
  stay unknown from time 0 until a first table commit.

The bench now commits one invalid table entry, launches and ends every wave
not used by the test, restores and saves each of the four waves a second
time, and loads every word of the top's SRAMs with zeros at time 0, as an SRAM
powers up holding some value. After that no bit of the top is unknown at
power-down on the RTL or on the synthesis netlist.

Results
-------

The runs were made as below, with the netlists given on the command line
(synthesis netlists of this clone, or copies of the rehearsal's final
netlists).

::

  make power-off power-off-bad power-off-state-bad
  make power-off-netlist power-off-netlist-bad NETLIST_TOP=TOP.v NETLIST_SLICES="WEST.v SOUTH.v"

All runs are at seed 1 with 4 threads. The final netlists are those of the
CI rehearsal of the layout of ab5f7d2, copied out of its build folder. "Generator" is the
time of the list (on the RTL with its synthesis), "simulation" the
simulator's own run.

=========================  =======================  ===============  =========  ==========  ======
Run                        Top                      State checked    Generator  Simulation  Result
=========================  =======================  ===============  =========  ==========  ======
power-off, before          RTL                      11 groups        n.a.       0 s         PASS
power-off-netlist, before  synthesis (slices too)   ports only       n.a.       4 s         PASS
power-off                  RTL                      31,366 + 12,412  10 s       1 s         PASS
power-off-netlist          synthesis (slices too)   31,366 + 12,412  3 s        13 s        PASS
power-off-netlist          synthesis, final slices  31,366 + 12,412  3 s        52 s        PASS
power-off-netlist          final netlists           31,366           33 s       43 s        PASS
=========================  =======================  ===============  =========  ==========  ======

The first figure is register bits and clock gates on the RTL, or flops and
clock gates on a netlist; the second is clamp output bits. The RTL has
31,335 register bits and 31 clock gates. The top's final netlist has 31,366
sequential cells, as its synthesis netlist has:

===========================  =========  ==========
Cell                         Synthesis  Final
===========================  =========  ==========
SDFHx1, SDFHx2 (LVT)         0          31,273
DFFHQNx1, DFFHQNx2           31,327     54
DFFASRHQNx1                  8          8
ICGx1 (RVT)                  31         31
===========================  =========  ==========

The generator took 3.1 GB for the final netlist of the top (189 MB) and the
simulator 4.9 GB.

Bad inputs
----------

Each bad input must fail with status 1 and the expected message. The old
bench is the head's bench before these commits, run on the same input.

=======================  =========================================  ===========  =========================
Target                   Fault                                      Old bench    New bench
=======================  =========================================  ===========  =========================
power-off-bad            drain_valid clamp of slice 2 open (RTL)    fails        fails (state and outputs)
power-off-state-bad      credit clamp of slice 2 open, fill blind   fails        fails on credit_in_q and
                         to the slice resets (RTL)                               credit_q, no port
power-off-netlist-bad    credit flop of slice 2 reads the slice     passes       fails on credit_in_q
                         pin (synthesis netlist)                                 (10 s), no port
power-off-netlist-bad    the same on the final netlist of the top   passes       fails on credit_in_q
                                                                                 (28 s), no port
=======================  =========================================  ===========  =========================

The old bench failed on the RTL credit fault only through the hand-picked
clamp outputs and credit_q. On a netlist it had no register check, so the
same fault passed.

Not checked
-----------

- The list of a bad RTL input is that of the good RTL, which holds, since
  both faults change connections only.
- On the flat final netlist the clamp outputs are not watched, since the
  clamps are gates there, not modules. The ports and the registers behind
  the clamps still are, and the clamp report covers the gates.
- A bit that goes unknown and known again between two rising edges of clk is
  not seen. The state is read once a cycle, at the rising edge.
- The sequence ahead of power-down was changed to make the reset-less state
  known. A register that only a sequence not run here leaves unknown at
  power-down is not covered.
