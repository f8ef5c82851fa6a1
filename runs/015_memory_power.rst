Run 015: where the workload power goes, read from run 013
==========================================================

No new layout was built for this record. It reads the power report of run
013 (release 1.1, commit 28bdf67), which sign-off computed at TT on the
activity of the workload run, and splits the memories' share before any
change. ``scripts/memory_power.py`` makes the tables below from the
sign-off folder (``power/instances.tsv``, the activity that the power was
computed with, and the memory's Liberty view). Run 014 gave the same
figures to the last digit.

Sign-off's ``power_mw`` of 70.99 mW has two parts. The limits count each
memory at 2.5 mW for IR drop, and sign-off adds that figure to each memory
instance, so 20.0 mW of ``macro_power_mw`` (60.89 mW) is the
specification's count and not a measurement. The other 40.89 mW is what
the memory model itself charges on the workload. The logic, the clock tree
and their leakage take the remaining 10.10 mW::

    power_mw                     70.993
    macro_power_mw               60.893
    clock_power_mw                2.520
    sequential_power_mw           3.965
    combinational_power_mw        3.614
    leakage_power_mw              1.132
    memories, model              40.893
    memories, added by limits    20.000 (2.500 a memory)

The model charges 1.345 pJ for every rising and every falling edge at
``rclk`` and at ``wclk``, 0.013 pJ for an edge at any other input, and
0.129 mW of leakage. Both clock pins of every macro ran on every cycle, so
a memory on ``clk`` paid 2 x 1.345 pJ x 1 GHz = 2.69 mW a pin, whether it
read, wrote or did neither. Gamma and beta are written on ``hclk`` (400
MHz), so their ``wclk`` cost 1.08 mW.

Duty is the share of the run's cycles (14,489 ``clk`` cycles, the whole
workload run from reset) in which the registered request (``ren_in`` or
``wen_in`` at the macro) was set. The last column is each memory's power
if its clock pins saw one rising and one falling edge for each request
and nothing else changed (mW)::

    instance                             rclk   wclk  other   leak  total   read  write  gated
    u_exp_buffer.u_sram_hi.u_macro      2.690  2.690  0.008  0.129  5.517  0.106  0.106  0.708
    u_exp_buffer.u_sram_lo.u_macro      2.690  2.690  0.007  0.129  5.516  0.106  0.106  0.706
    u_gamma_beta.u_sram_beta.u_macro    2.690  1.076  0.001  0.129  3.896  0.212  0.044  0.748
    u_gamma_beta.u_sram_gamma.u_macro   2.690  1.076  0.001  0.129  3.896  0.212  0.044  0.748
    u_row_buffer_a.u_sram_hi.u_macro    2.690  2.690  0.010  0.129  5.519  0.106  0.106  0.709
    u_row_buffer_a.u_sram_lo.u_macro    2.690  2.690  0.007  0.129  5.516  0.106  0.106  0.706
    u_row_buffer_b.u_sram_hi.u_macro    2.690  2.690  0.009  0.129  5.518  0.106  0.106  0.708
    u_row_buffer_b.u_sram_lo.u_macro    2.690  2.690  0.007  0.129  5.516  0.106  0.106  0.706
    all memories                       21.520 18.292  0.050  1.031 40.893                5.739

Clock pins take 39.81 of the memories' 40.89 mW, other pins 0.05 mW and
leakage 1.03 mW. Each row and exponential macro reads and writes on 10.6%
of the cycles (1,536 requests of each kind), and gamma and beta are read on
21.2% of the ``clk`` cycles and written on 4.4% of the ``hclk`` cycles.

Estimate before the change
--------------------------

Gating each macro clock by its registered request should bring the
memories' own power from 40.9 mW to about 5.7 mW, or 0.71 to 0.75 mW a
memory against the 2.5 mW at which the specification counts one. With
about 0.1 mW for the sixteen new gates, sign-off's ``power_mw`` would fall
from 71.0 mW to about 36 mW, of which 20 mW stays the limits' count. Both
are well inside the targets of 20 mW for the memories' own power and 52 mW
for ``power_mw``. The memory figure is set by the request duty, so a
workload that reads and writes every row macro on every other cycle would
cost about 2.8 mW a memory.

What this record does not cover: the memory has a typical view only, so
every memory figure here is an estimate, and the duty is that of the
workload run, not of any other traffic.
