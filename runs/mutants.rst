Mutant check
============

Run mutants-1 was ``signoff run signoff/llc_subbank.toml --only mutants`` on
commit e170a14. It stopped before drawing a mutant: with no mutant on, every
one of the twelve testbench runs failed on the RTL as the mutant flow reads
it, while all twelve passed on the RTL itself.

::

  error run: with no mutant on, run test=workload of llc_subbank_tb does not
  pass on the RTL as Yosys reads it: BENCH FAIL workload cycle 1354:
  response 513 ... miss, expected hit

The traces of the RTL and of the read-back netlist agreed until that response.
Their unit-port waveforms parted at cycle 298, where the allocator's new tag
row lost the line-state field of a fill. The allocator wrote five fields of
the tag row through part-selects at a variable offset. The read-back netlist
writes each as a select from a negative offset, and the netlist simulator
returns zero for it (a five-line module shows the same; another simulator
gives the right value on the same netlist). So the super-tag was freed as
empty and every later read missed.

The fix (commit b497ddc) writes the same fields through a decoded select of
each slot and super-tag. An equivalence run of the allocator before and after
proved every bit of both tag rows equal.

Run mutants-2, on that fix, drew and ran the mutants in 11.5 minutes:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Result
   * - all modules
     - 25 of 30 (one more proved equivalent, one set aside)
     - 26
     - fail
   * - control logic
     - 18 of 20
     - 14
     - pass

Survivors: the enable of tag macro 3 of bank 0 stuck at 1; a constant bit of
the allocator's fit test; the fill decode of the issue stage's store flag; the
reset of the uncorrectable-event register stuck at 1; the allocator's loop
flag in the A2 valid; the AL load term of the victim look-ahead; and the row
compare of the reads-in-flight interlock. Each gets a better test in the
testbench; the design is not changed for them.

Run mutants-3, with three new directed sequences in the testbench and no
design change, drew the same mutants:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Result
   * - all modules
     - 27 of 30
     - 26
     - pass
   * - control logic
     - 20 of 20
     - 14
     - pass

The new sequences: a clean row two segments short of room for a new
super-block, reached so that the eviction decision uses the row read, the
newest forwarding copy and the older copy in turn (the fit test); an evicting
fill and a dirty invalidate each followed at once by a fill of the same quiet
row, whose response must come after the victim (the store flag and the victim
look-ahead); and a write right behind an uncorrectable read of the same line,
which must read back with the new data (the reads-in-flight interlock).

Three survivors remain, each unseen at the ports. The tag macro enable stuck
at 1 only adds reads of an idle bank whose data nothing uses. The lost reset
of the uncorrectable-event register only shows under a core reset shorter
than the ten cycles that the interface requires, since the register clears
itself by the second reset edge while the counters stay in reset. The
inverted loop flag only rewrites forwarding selects that are always written
again before the next A1 load.

Probe of the stuck macro enable
-------------------------------

A bench probe looked for a check within the specification that would catch
the stuck tag macro enable (survivors 12 and 17 of sign-off's draw, as
signoff-30 lists them). The SRAM models counted the clock edges at
which their enable was high, and the bench failed if any macro was enabled
between the sixth edge of a held core reset and its release. The unmutated
design failed it in all twelve runs, with all 46 macros enabled on each of
the 18 edges: reset sets the walk flag, which turns on every bank's port
guess, and the macro clock gates open on reset as well. The stuck enable
therefore differs from the design only on the edge at which a gate first
opens on reset, before the walk flag is set, and in reads that the
specification allows ("a macro may read a row that no stage takes"). The
probe was not kept, since no check drawn from the specification can see the
difference, and the two survivors stay listed.
