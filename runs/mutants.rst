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
