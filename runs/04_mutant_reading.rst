Mutant check: the RTL read two ways
===================================

The first mutant check failed before any mutant was drawn. With no mutant
on, the bench's workload run failed on the RTL as the mutant check reads it
(the synthesis front end's reading, simulated), while every run passed on
the RTL as the simulator reads it::

   error run: with no mutant on, run test=workload of iwerne_cabac_tb does
   not pass on the RTL as Yosys reads it: BENCH FAIL (20 errors), after:
   ERROR 293.403 ns: engine 2 slice 0 record 4: seen MB_TYPE index 0 value
   0x0016, expected MB_TYPE index 0 value 0x0017

Cycle traces of engine 2 in both readings first differ at 282 ns, on
context model 45 (slot 5 of its word). The bin before decoded an LPS at
state 0, so valMPS must flip, and the reading lost that update. Three
writes to a part-select at a variable position (the reservoir's model
update in ``cabac_bin_pipe``, the sub-macroblock types in
``cabac_mb_parser`` and the mvd store in ``cabac_neighbor``) are lowered to a
select with a negative start. That is legal, and the simulator (Verilator
5.046) shifts it the wrong way, which a four-line test case showed. All
three engines had the same constructs. Random start states were ruled out:
the reading fails the same way from zeros.

Each write now compares the index against every position and writes
through constant selects. The function is unchanged, and nothing was added
after the decoded bin. After the change no select with a negative start is
left in the reading, every bench run passes on it from random starts and
from all ones, the plain-RTL bench passes (16 of 16 items), and the engine
unit bench passes all fifteen case sets with the same bin and cycle counts.

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - workload run on the mutant check's reading
     - 20 record errors
     - pass
   * - plain-RTL bench
     - 14 of 14
     - 16 of 16 (12 runs)
   * - ``bench_cycles_per_kbin``
     - 1,252
     - 1,252

Not checked: the old and new ``cabac_mb_parser`` were only partly proved
equal (1,765 of 8,726 cells before a time-out); the bench and the unit
bench stand for the rest. Any new write to a part-select at a variable
position would bring the fault back.

With the reading fixed, the mutant check ran its draws (748 s at six
cores): 19 of the 30 mutants drawn over all modules were caught, against a
bar of 26, and the draw in control logic passed. The survivors are listed
in the pending list with the tests they need.
