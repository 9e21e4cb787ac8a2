r01: first synthesis and the number of FMA pipes
================================================

The lane RTL of commit f10805c was synthesized at the slow corner with the
flow of commit d5c5626 (``make lane-synth``), once as committed with two FMA
pipes and once with ``FMA_PIPES`` set to 1. Slacks are the synthesis tool's
own estimate with ideal clocks and fan-out wires, before any repair.

.. list-table:: Cells by unit (standard cells, flops in parentheses)
   :header-rows: 1

   * - Unit
     - FMA_PIPES 2
     - FMA_PIPES 1
   * - lane logic (sequencer, crossbar, issue, accumulator, HRR)
     - 31,450 (5,585)
     - 25,749 (4,597)
   * - FMA pipes
     - 8,246 (644)
     - 4,065 (322)
   * - bank wrappers
     - 2,347 (256)
     - 1,951 (256)
   * - staging slot
     - 1,603 (701)
     - 1,642 (701)
   * - accumulator adder
     - 1,205 (150)
     - 1,162 (150)
   * - BIST engine
     - 777 (171)
     - 757 (171)
   * - whole lane
     - 45,636 (7,507)
     - 35,332 (6,197)
   * - worst slack
     - -620 ps
     - -643 ps

The plan estimates 26,000 cells for a lane. Two pipes give 75% more and one
pipe 36% more, so ``FMA_PIPES`` was set to 1, the value nearest the estimate.
The count is still off. The excess is in the lane's own control logic (the
sequencer's block walker, the issue slots with their hazard compares, and the
HRR walker), not in the arithmetic, so it is a matter of the implementation
and not of the plan's function. Nothing was added or removed to move the
count.

The top's first synthesis (r02) gives 18,200 cells of its own against the
estimate of 15,000 (21% more), with the Boys unit at 8,537 cells including its
FMA pipe.

With one pipe the testbench's sustained (dd|dd) workload reaches 95.6% of the
peak (``FIGURE fma_utilization_pct``, commit 6966a9c), against the 85%
target, because the peak is 4 x FMA_PIPES FMAs per cycle.
