Merlin-NLU design review
========================

Before design work started, the plan was reviewed with nothing but the
requirements beside it. Each finding below comes with the case that fails,
and the plan or the interface document was changed to fix it. A second
reading of the plan found six more cases, S1 to S6, all fixed in the interface
document. Later cases came from runs and from reviews of the changes that
they led to: S7 to S9 on the AHB slave's reset, and S10 and S11 on the
memory clocks. S12 to S17 come from a review of ECO 1, the ``TABLE`` flag,
by a reviewer who had no part in it and worked the interface change, the
patched RTL and the gate-level table of the plan through cycle by cycle. It
found no case with a wrong function. S18 to S21 come from a review of ECO 2,
which puts the ``TABLE`` flop on a scan chain, by another reviewer with no
part in it. It traced chain 18 through the ECO netlist against the chain
description, and worked shift, capture, functional mode, both resets with
``test_mode`` high, and the two new links' slack at FF and SS through the
plan, the script and the gates. It found no wrong function either. S22
comes from the eight-lane derivative's first whole sign-off run. X1
onwards come from a review of the eight-lane derivative's plan by a
reviewer with no part in it, and U1 to U8 from a review of its later change
of unit order by another. C1 to C14 come from a review of the bench's
clock-ratio correction for the 1.1 GHz grade. The covering column says
what ran, and where.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A GELU row offered just after a softmax row's last beat enters the
       skid while ``in_ready`` is still high and waits about 290 cycles
       behind the softmax row, far beyond the 12-cycle latency.
     - serious
     - ``in_ready`` falls after each buffered row. The input port then
       looks at the waiting ``in_mode`` and takes a GELU row only when no
       buffered row is in flight. Stream inputs hold until accepted.
     - mixed run and the workload's ``gelu_latency_cycles`` (12 at 4 lanes), both passing
   * - R2
     - With ``hrst_n`` alone low for 4 cycles, gamma writes and a commit
       complete with OKAY and nothing is written.
     - serious
     - ``ahb_hreadyout`` is low while the slave is in reset. A transfer cut
       by the reset ends with ERROR after it (see also case 5).
     - resets run, passing
   * - R3
     - A layer-norm read of a gamma word on ``clk`` a few ps after an AHB
       write of the same word on ``hclk`` has no defined result.
     - serious
     - Gamma and beta are written only inside a load window in which the
       core reads neither. Other writes get ERROR. The write clock stays
       ``hclk``, as the requirements fix it.
     - ahb run, passing
   * - R4
     - From an all-X start the gate enables fall under reset, the lane flops
       see no edge and ``out_valid`` goes X.
     - serious
     - The clock gates are forced open while their domain is in reset, and the
       minimum reset length counts the gate's latch.
     - four-state run (``make xprop``) on the RTL and the routed netlist,
       passing; resets run at the minimum length, passing from random starts
       in the sign-off gate-level runs
   * - R5
     - A commit that arrives with 60 of 128 beats taken closes the input, so
       the row never finishes and the commit waits for ever.
     - serious
     - A commit closes the input only at the next row boundary and is
       applied once every accepted row has left.
     - commit run, passing
   * - R6
     - With ``out_ready`` low for one cycle in pass two, the read of the next
       word is issued before the stall is seen, a word is dropped and the
       row leaves one beat short.
     - serious
     - The pipelines behind the memories do not stall. A beat enters only
       against a credit for one of the 16 output FIFO entries.
     - stalls runs (two seeds), passing
   * - R7
     - About 10,000 flops do not fit 16 chains of 500, and the first outline
       assumed 6,000 flops.
     - serious
     - 24 chains, fixed at first synthesis to 450 flops or fewer each, and
       the outline redone for about 10,000 flops at 200 by 100 um.
     - run 001 (8,500 flops at 4 lanes, 24 chains of at most 360); scan
       shift through every chain of the routed netlist, passing
   * - R8
     - The east third would have held the GELU lanes, the probability lanes
       and the output port beside its macros at about 94% density, with the
       west third near 25%.
     - serious
     - The GELU lanes move beside the input port, and each third gets a
       cell-area budget from the first synthesis.
     - density by thirds in run 006: 44.9%, 56.9% and 44.3%
   * - R9
     - A power via stack from M6 to M8 in the middle third puts M7 shapes on
       the top's tracks, and without stacks that third may exceed 3% drop.
     - serious
     - No M7 shape in the middle third. The mesh drops to M6 in the outer
       thirds, and M6 straps sized for the middle third feed it sideways.
     - floorplan check in CI (no M7 shape in the middle third), sign-off IR
       drop 2.31% in run 006
   * - R10
     - A tree with 480 ps of insertion and 140 ps of skew passes sign-off,
       whose clock figures leave out the memory clock pins.
     - serious
     - Our clock script measures insertion, skew and clock slew at each clock
       pin at each corner, and ``make signoff`` fails on it.
     - clock report in ``make signoff``, seen to fail on a tree-less
       database and a tight slew limit; 281.5 ps and 44.4 ps at SS in run
       006
   * - R11
     - A row of equal values with a rounded length reciprocal gives a mean
       square below the squared mean, so a negative variance.
     - moderate
     - The variance is formed without rounding as n times the sum of
       squares less the squared sum, and a zero variance has a defined
       root.
     - model cases and layernorm run with equal values at the extremes and
       several lengths, passing
   * - R12
     - The locked throughput goals are 8-lane figures, and at 4 lanes the
       row figures double.
     - moderate
     - ``LANES`` is set at first synthesis. At 4 the goals are restated from
       the halving that the requirements accept.
     - ``LANES`` set to 4 from the first synthesis, run 001 in ``runs/``
   * - R13
     - A missing ``in_last`` on a row closed only at 1,024 pulls the next
       row's beats into it.
     - moderate
     - A row closes at ``in_last`` or at its programmed length, whichever
       comes first, and sets the sticky ``LENGTH`` flag when they differ.
     - framing run, passing
   * - R14
     - The arrival trees serve the next row while pass one sums the
       exponentials, so the sum had no unit of its own.
     - moderate
     - A separate unit, ``nlu_exp_sum``.
     - mixed run with softmax then layer-norm rows back to back, passing
   * - R15
     - Gating a lane's clocks for a whole row freezes the last beats of the
       previous row.
     - moderate
     - Each stage's gate follows that stage's valid bits.
     - every bench run on the synthesized and the routed netlist, clock
       gates in, in the sign-off gate-level check, passing in run 006
   * - R16
     - The stage budget left out skew and OCV on the clock path.
     - moderate
     - About 730 ps of logic between distant registers and 780 ps within a
       lane, derived in the specification.
     - placed timing at SS, +20 ps in run 002; routed +19.6 ps in run 006
   * - R17
     - The locked cell ceiling of 104,000 is twice the estimate.
     - moderate
     - None. The ceiling only guards against runaway growth, since synthesis
       settings alone move the count by half. The count is reported against
       52,000, and the floorplan check requires all eight macros, so a
       memory built from flops cannot pass.
     - cell count in ``runs/`` and the README, floorplan check with all
       eight memories
   * - R18
     - Memory clock pins joined to the tree after it is built each load it
       like about 50 flops and break slew or skew at a shared leaf.
     - moderate
     - Each memory clock pin gets its own leaf driver, balanced with the
       registers.
     - clock report, every memory clock pin on its own leaf driver, run 006

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The load window did not drain accepted rows. A layer-norm row waiting
       in a buffer when ``LOAD`` is set would use the new gamma with the old
       scales, and a commit inside the window could deadlock.
     - serious
     - After ``LOAD`` is set the input closes at a row boundary and every
       accepted row leaves before the window opens. The input stays closed
       until the clear, and commits are applied inside the window.
     - ahb run, passing
   * - S2
     - Clearing ``LOAD`` and setting it again quickly let a gamma write meet
       core reads, because ``hclk`` still saw the old open status.
     - serious
     - After a clear the window stays closed on ``hclk`` and the request
       stays low until the open status has been seen low. A gamma or beta
       write whose address phase overlaps a ``CTRL`` write's data phase gets
       ERROR.
     - ahb run, passing
   * - S3
     - An asynchronous reset assertion reached clock-gate enables and
       synchronous flops untimed, giving runt clock pulses, gamma words
       half written and a metastable ``in_ready``.
     - serious
     - Assertion is synchronized as well as release, through a plain
       two-flop synchronizer, which the minimum reset length counts.
     - resets run, passing; sign-off crossing check, passing in run 006
   * - S4
     - One output stall raised the GELU latency above 12 for the rest of a
       continuous stream.
     - moderate
     - GELU beats taken and not yet output are limited to 12.
     - gelu run with a stall followed by full rate, passing
   * - S5
     - An AHB write addressed during a fabric reset was lost but answered
       OKAY.
     - serious
     - Such a transfer ends with a two-cycle ERROR after the release and
       changes nothing, through a flop outside the reset. S7 and S8 give
       how that flop gets a known value.
     - resets run, passing
   * - S6
     - The source of the configuration copied after a core reset was not
       defined.
     - moderate
     - A core reset reloads the last committed (held) set. ``CONFIG_VALID``,
       cleared by ``hrst_n``, makes a core leaving reset wait for a commit
       when no set is held.
     - resets run, passing
   * - S7
     - With ``ahb_hready`` tied to ``ahb_hreadyout`` (a slave alone on its
       bus), the flop outside the reset that S5 added was never loaded,
       since the slave held ``ahb_hreadyout`` low through the reset. It
       powered up at random and could answer an IDLE bus with ERROR after
       release, and the four-state run of the layout netlist showed the AHB
       outputs unknown.
     - serious
     - First fix (release 1.0): in reset the slave answered as a default
       slave, with ERROR during the reset for a transfer addressed to it or
       cut by it. That kept R2 but moved S5's ERROR into the reset, see S8.
     - resets run and ahb run, passing; four-state runs with ``ahb_hready``
       from the bench and tied to ``ahb_hreadyout``, on the RTL and the
       layout netlist
   * - S8
     - The first fix of S7 gave up S5 for every fabric reset.
     - moderate
     - The flop that S7 found unknown can only be given a value by a reset
       that is not the fabric reset. At power-up both resets are asserted,
       so the slave reads the core reset through a synchronizer on
       ``hclk``. A fabric reset alone holds a cut or taken transfer in its
       data phase and ends it with ERROR after the release (S5), while IDLE
       cycles keep their zero-wait OKAY. While the core reset is seen as
       well, the slave is a default slave, ends a held transfer with ERROR
       at once and clears the flop. A lone slave cannot keep the ERROR until
       after the release when the core reset overlaps, because that case and
       power-up look the same to it.
     - resets run, four-state runs with ``ahb_hready`` from the bench and
       tied to ``ahb_hreadyout``, on the RTL and the layout netlist
   * - S9
     - A second look at S8 found that holding every data phase in a fabric
       reset kept an IDLE in wait states, against AHB-Lite, and at a legal
       power-up once the core reset had ended. It also found the rules
       unsafe when ``hrst_n`` resets the bus master too, and the power-up
       rule without a length.
     - moderate
     - Only a transfer addressed to the slave is held, and other data
       phases get a zero-wait OKAY. ``hrst_n`` is stated to reset the
       fabric side only, and any reset of the master or interconnect, like
       power-up and the end of scan test, asserts both resets together for
       at least 8 ``hclk`` cycles with both clocks running.
     - resets run, four-state runs on the RTL and the layout netlist
   * - S10
     - Sign-off's power report on the workload (run 015) put 40.9 mW on
       the memory model, 39.8 mW of it at the clock pins, because each
       macro's ``rclk`` and ``wclk`` ran on every cycle while a macro reads
       or writes on 4 to 21% of them. Each memory took 3.9 to 5.5 mW, over
       the 2.5 mW at which the specification counts it.
     - moderate
     - Each macro clock is gated by the registered request that the macro
       acts on, and ``scan_en`` opens the gate. The clock tree feeds each
       gate from the net that keeps the memory clock ahead of its launch
       registers, and the gate drives the pin through a leaf buffer.
     - run 016 (memories 5.7 mW); the eleven runs and the resets run with
       the bound assertions, on the RTL and both netlists; the memory clock
       bench; the memory wrapper's unit bench; equivalence; clock report
   * - S11
     - A review of S10's change against the plan found no failing case, but
       seven statements that it left wrong or unclear: the clock tree
       section still fed a driver from the tree with no gate, the rule of
       one edge per request did not say that scan shift and the first edge
       of a reset are exceptions, the request gates and their reset
       behaviour were not listed, the memory clock rule named only ``clk``,
       and the capture gate's place was given in flops, not edges.
     - minor
     - The specification's Units, Resets, Scan and clock gating, and Clock
       tree sections now state each point.
     - documents; the memory wrapper's unit bench checks one edge per
       request and every edge in scan shift
   * - S12
     - A gamma write with ``LOAD`` clear sets ``TABLE`` on the edge that
       ends its address phase, and the first ERROR cycle follows that same
       edge. The interface said the flag was set one cycle before the
       response started, so a check written from it would fail.
     - moderate
     - The Errors section states that the flag is set on the edge after
       which the ERROR response starts.
     - ahb run of the ECO 1 bench, which reads ``ERROR`` right behind the
       refused write
   * - S13
     - The spare flop of ``TABLE`` keeps its scan pins tied, so the block
       is no longer fully scanned, and the plan counted seven gates in
       front of the flop as untested, although five of them are observed
       at ``hrdata`` bit 2, a scan flop.
     - moderate
     - The flop stays out of the chains, as ECO 1 asks of every spare. The
       plan lists what scan cannot reach: the flop and the path from its
       QN through ``eco1_keep_n`` and ``eco1_keep``.
     - scan shift through every chain of the ECO netlist; the functional
       benches on the ECO netlist
   * - S14
     - The bench patch did not exist yet, and the eleven runs of the
       locked bench pass on the patched RTL unchanged, so no test could
       tell release 1.3 from release 1.2.
     - moderate
     - The ECO 1 bench patch adds the cases of this review with exact
       values of ``ERROR``.
     - the eleven runs of the ECO 1 bench on the RTL and both netlists;
       coverage and mutants of the ECO 1 configuration
   * - S15
     - Two sentences still said that a refused gamma or beta write changes
       nothing, and the new exception covered writes held or answered in
       reset, which leave ``TABLE`` clear (both resets, a beta write on the
       release edge).
     - minor
     - Both sentences refer to the Errors section, which gives the rule
       and its three exceptions.
     - documents; resets case of the ECO 1 bench
   * - S16
     - With both resets low, the transfer taken on the edge at which the
       slave leaves reset is answered as by a default slave, not held, as
       the Errors section said. A set flag was not said to stay set until
       cleared.
     - minor
     - The Errors section names both outcomes for that edge and says how
       long the flag stays set.
     - resets case of the ECO 1 bench
   * - S17
     - A release 1.2 driver that compares the whole of ``ERROR`` with zero
       sees bit 2 set on release 1.3, and the integration notes said
       nothing of ``TABLE`` or of how software tells the releases apart.
       The plan cited a document by file name, called a term without reset
       what had none, and miscounted the spare clusters, and the RTL
       comment said that no transfer in reset raises the set term.
     - minor
     - The interface tells drivers to test the flags bit by bit, the
       integration notes have a release 1.3 section, and the plan and the
       patch comment are corrected.
     - documents
   * - S18
     - Chain 18 goes from 314 flops without inversion to 315 with one, but
       the integration notes still gave release 1.3's chains and did not
       list the chain description among the views, and no check read it.
       A top that used release 1.3's chain data would miscompare every bit
       of chain 18.
     - moderate
     - The integration notes list the chain description as a view, explain
       how to read its inversions, and have a release 1.4 section.
       ``make check-views`` runs the full-scan check on the hand-off
       netlist and chain description.
     - full-scan check on the ECO 2 layout and on its views, run 022
   * - S19
     - The plan said both new links keep the hold margin of the link they
       replace, but the script routes that link's net again. At FF in shift
       the old link had +34.7 ps, and the new ones have +38.9 and +25.4 ps.
     - minor
     - The plan gives the three figures. ``make eco2-links`` times the
       replaced link on release 1.3 as well.
     - ``make eco2-links``, run 022
   * - S20
     - The script allowed chains of up to 500 flops, while the stitcher and
       the floorplan check hold 450, so a chain lengthened to 451 would pass
       the ECO and then fail the floorplan check.
     - minor
     - The plan gives both limits: the stitcher keeps to 450 so that a
       change has room up to the requirement's 500. The floorplan check
       takes the limit as an option and gets 500 for a changed layout.
     - the script refused a copy with a limit of 313 and took chain 11 with
       314 (run 022); floorplan check on the ECO 2 layout
   * - S21
     - The script took the tie net of the flag's cluster out of repair's
       protection before it disconnected the scan pins, and left it so. ECO
       1 did the same to two tie nets, which still hold free spare inputs.
     - minor
     - ECO 2 protects every spare tie net again and reports the count.
     - ECO 2 report, 52 of 52 tie nets protected, run 022
   * - S22
     - The derivative's whole sign-off run found ``rst_n`` at 590 clock-gate
       enables and flops in functional mode. At 8 lanes synthesis had
       folded each reset's test bypass into an OA222 with a redundant
       consensus term, which keeps an arc from the raw reset open with
       ``test_mode`` held at 0.
     - moderate
     - At 8 lanes the bypass is built of kit cells, so the raw reset passes
       a single NAND with ``test_mode`` (commit cdda0c4). The 4-lane
       netlist is unchanged.
     - the crossing check, 9 of 9, in run 029; run 028 failed it

Review of the eight-lane derivative
-----------------------------------

A reviewer with no part in the derivative's plan read the requirements, the
whole specification against its section Eight-lane derivative, the
derivative's locked limits beside the 4-lane ones, the interface document,
the 4-lane release's run records, bench, RTL and flow, and the derivative's
own files. The cases worked through the plan were a steady-state softmax and
layer-norm row at 8 lanes with the added scalar register, mixed rows back to
back, the GELU latency with the per-lane configuration copies and a commit
between rows, scan shift through 32 chains with the spare flops on them,
each reset alone in mid-traffic, the rule that keeps the released line exact
(with the Makefile's ``released-check``, ``signoff/released.md5`` and run
027), and the outline, the pins, clock insertion, the middle-third straps
and the stage budgets. No flow was run. The cases that hold are not listed.
Every fix below has since been made, and the covering column says what ran.

The review of the derivative in the architecture plan, before this one,
found five faults, D1 to D5, which the plan already answers. They stand
first in the table, in our words, with what covers each in this project.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - About 12,400 flops at 8 lanes cannot fit the 4-lane block's 24
       chains. With 2 chains for the 628 ``hclk`` flops, 22 ``clk`` chains
       would hold about 537 flops each, over the limit of 500.
     - serious
     - The derivative's top sets its own chain count, 32, by parameter,
       and the extra pin pairs go on the south edge.
     - run 026: 30 ``clk`` chains of at most 421 flops and 2 ``hclk``
       chains, the floorplan check (chains at most 450) in CI, and the
       full-scan check and scan shift through all 32 chains in ``make
       x8-checks``
   * - D2
     - With 8 lanes chosen by a define that defaults to 4, the chip's
       model of ``merlin_nlu`` would run 4 lanes with a GELU latency of 12
       against the 8-lane silicon's 11.
     - serious
     - The derivative is its own module, ``merlin_nlu_x8``, in one file
       outside the 4-lane file list, with its lane and chain counts by
       parameter. No define.
     - the derivative's bench, which instantiates ``merlin_nlu_x8``, reads
       8 lanes from ``ID`` and holds the GELU latency to exactly 11, in CI;
       the fresh read of its views comes with its first release
   * - D3
     - A cell ceiling raised for the derivative would admit a synthesis far
       beyond the requirements' estimate, which was made for 8 lanes.
     - moderate
     - The derivative's limits keep ``cells`` at 104,000.
     - sign-off's size check in the derivative's whole run (run 028), and
       the count against the 52,000 estimate in the README
   * - D4
     - The known 8-lane miss of run 001, about 118 ps in the scalar
       multiplier and in configuration fields that fan out to every lane,
       had no planned fix.
     - moderate
     - Configuration copies in every lane and registers around the scalar
       multiplier, in 8-lane branches only.
     - commit 5775412; placed WNS +17.0 ps at SS (run 025), routed +21.1
       ps (run 026); the bench's 287, 151 and 128 cycles a row and latency
       11
   * - D5
     - The rule that keeps release 1.2 exact covered only ``rtl/``, while
       the derivative's settings would sit in flow files that release 1.2
       reads too.
     - moderate
     - The rule covers every file that the released line reads, the
       derivative keeps its settings in files of its own, and ``make
       signoff`` compares the released line's md5 sums.
     - ``make released-check`` in ``make signoff``, seen to fail on a
       changed placement setting and an RTL constant (run 027)
   * - X1
     - ``make ci`` runs neither ``released-check`` nor
       ``released-check-netlists``, although the Makefile gives the second
       for CI and run 027 says that CI runs it, so the released line is
       checked only by ``make signoff``, outside CI. Take a landing that
       adds an 8-lane branch to ``rtl/nlu_norm_lane.sv`` and in passing
       renames a wire that the 4-lane elaboration keeps. The function does not change, so the benches, the
       equivalence check and the floorplan check pass in CI. The flattened
       netlist carries RTL wire names (for example
       ``g_lane[2].u_norm_lane.rstd_e_copy``), so the md5 of release 1.2's
       netlist moves, and nothing reports it until the next ``make signoff``,
       after any number of landings.
     - serious
     - CI runs ``released-check-netlists`` after its flow, which already
       synthesizes release 1.2's netlist. ECO 1's reference synthesis adds
       about a minute. The routed DEFs stay with ``make signoff``, and the
       specification says which check runs where.
     - ``released-check-netlists`` in ``make ci`` (commit d7b1850), seen
       to fail on a changed RTL constant (run 027), and ``released-check``
       in ``make signoff``
   * - X2
     - The rule's list of inputs (``rtl/``, ``constraints/``, ``flow/``,
       ``tools/``, the Makefile and its includes) leaves out inputs that move
       the sums. The first line of release 1.2's synthesized netlist records
       the synthesis tool's version and build, so a tool update moves its md5
       with every listed file unchanged, and ``make signoff`` then fails with
       nothing to revert. The layout tool and the flow installation's own
       scripts and ASAP7 platform act on the DEFs in the same way. ECO 1's
       reference netlist is synthesized through ``eco/eco1_rtl.patch``, which
       is not listed. An 8-lane branch inside the context of one of its three
       hunks in ``rtl/nlu_ahb_regs.sv`` makes that patch fail, since it is
       applied without fuzz, for ECO 1 and for the derivative's sources alike,
       and a refreshed patch is a change that the rule does not name.
     - moderate
     - The rule covers every file that the released line's builds read,
       ``eco/`` included, and names the tool versions of the tools README
       and the flow installation as inputs. ``released-check`` prints the
       versions beside the sums, and a tool update gets a rebuild and a run
       record of its own before any sum changes.
     - the specification's list of inputs, ``released-check`` with each
       file's version line (commit 0bd8665), and the tools README
   * - X3
     - Neither CI nor ``make signoff`` includes the derivative. Every CI step
       elaborates ``merlin_nlu`` with ``LANES`` at 4, and the unit benches
       take the modules' defaults (the AHB slave's unit bench apart), so a
       branch that only ``LANES`` at 8 takes is never compiled before it
       lands. An 8-lane branch with a width mismatch passes CI, and so does a
       bench edit inside the context of ``x8/x8_tb.patch`` (the scan vectors
       and the instance), which then no longer applies. ``make signoff``
       rebuilds and signs off releases 1.2, 1.3 and 1.4 only, so no run of
       it can give SIGNOFF PASS at every level once ``merlin_nlu_x8`` is one.
     - serious
     - CI runs ``make x8-sources``, the derivative's configuration with lock,
       design and bench, its flow through global placement with the
       floorplan check and the early run, and its equivalence check.
       ``make signoff`` builds the derivative to GDS and runs its
       configuration and our checks. The derivative's section of the
       specification says so and gives the time that CI gains against its
       20 minutes.
     - ``make ci`` with the derivative's part (commit d7b1850, 20.7
       minutes for both parts on a clean clone), whose ``x8-sources`` stopped
       on a bench copy with the scan vectors' line changed (run 028), and
       ``make signoff`` with ``merlin_nlu_x8``
   * - X4
     - Further stages are allowed where the derivative's placed paths call
       for them, but the lane depths are constants of ``nlu_pkg``, which the
       4-lane build reads. The sequencer derives the gap between a
       layer-norm output pass and the softmax pass two after it from
       ``NORM_LANE_STAGES`` less ``PROB_LANE_STAGES``, and the output port
       sizes its last-beat tag lines from the same constants. With the gap as
       planned, the first probability beat reaches the output FIFO in the
       cycle after the layer-norm row's last beat. A seventh norm stage at 8
       lanes with the constant left at 6 delays the layer-norm beats by one
       cycle and not the gap, so both beats arrive in the same cycle and the
       rows no longer leave in order. Raising the constant in the package
       instead moves release 1.2's netlist.
     - moderate
     - The specification states that a stage added at 8 lanes comes with a
       depth chosen by ``LANES``, which the lane, the sequencer's gap and
       the output port's tag lines all read. It also keeps the GELU lane at
       nine stages and the longest pipeline behind a credit within the
       output FIFO's 16 entries.
     - the specification's rule; the derivative adds no lane stage
       (commit 5775412), and its mixed and stalls runs and CI's comparison
       of release 1.2's netlist pass
   * - X5
     - The derivative's outline is fixed at its RTL freeze "(below)", but no
       such section follows. The plan takes the outline from the synthesis
       after the timing changes, and one of those changes is open (further
       stages where the placed paths call for them), which needs placed runs
       on an outline that is not yet fixed. No commit, synthesis or rounding
       rule settles the die, and the ``die_area`` goal has nothing to join
       the locked limits from. The derivative's layout already sets a die of
       237.60 by 118.80 um (d3d1482), about 6% more core area than the
       plan's derivation of about 228 by 114 um, from a synthesis that the
       plan does not name.
     - moderate
     - A derivative RTL freeze subsection. Placed trials before the freeze
       run on an outline that their records call provisional. The freeze
       commit's synthesis fixes the die on the 4-lane outline's grid
       at 52%, stages found later must fit that outline, and the die area
       then joins the locked limits.
     - the specification's section on the derivative's RTL freeze
       (commit 5775412, 239.76 by 119.88 um), runs 024 to 026, and the
       floorplan check's utilization in CI; the ``die_area`` goal is still
       to join the derivative's limits

Review of the derivative's unit order
-------------------------------------

The derivative's unit order in the bands that the memory groups cross
(specification, section Units where the memories cross the bands) changed
its floorplan after its first release candidate, so a reviewer with no part
in it read that section against the requirements and the rest of the
specification before the layout that adopted it was signed off. The
reviewer had only the two documents and recomputed the areas, fills,
channel widths, pin bands, the middle third, the GELU latency, the moved
path ends, clock insertion and the power grid's strap across the middle
third. Those that held are not listed. U7 and U8 were faults of the 4-lane
text that the same reading found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The spans end at 180.6 um and start again at 211.0 um, 30.4 um
       apart, but the east group needs 16.72 um of macros and at least 10 um
       of hold channel in front of each pin edge, 36.72 um. Either a hold
       channel is 3.7 um wide or part of one is counted as rows of a span.
     - moderate
     - The section gives the x of both groups, their pin edges and the 6.48
       um pin channels that the layout has always kept free of logic, and
       the spans from them: 180.60 = 187.08 - 6.48 and 210.97 = 204.49 +
       6.48. The 10 um of the 4-lane text is room kept clear of other
       memories and the die edge, which lane cells may use (U7).
     - the floorplan check and the placed layout of run 034
   * - U2
     - The span between the groups is said to start at 63.2 um with buffer
       B's registers in it, and the table does not count gamma's and beta's
       registers, so the lanes' fill there reads 73 to 81% rather than 68%.
     - moderate
     - Buffer B's column ends at 63.22 um, where the span starts, and only
       lane units are held to the spans. Gamma's, beta's and the exponential
       buffer's registers are placed outside the regions, and the table has
       a row for every cell outside them.
     - run 034: 1,015 um2 of lane cells in 1,490 um2 of rows (68%) at
       global placement, read from the regions of the database
   * - U3
     - The east span holds the probability lane, the exponential buffer's
       registers and the output FIFO, 212 um2 in 351 um2 (60%), or 95% if
       a hold channel lies inside it.
     - moderate
     - As U2: the region holds the probability lane alone (127 um2, 36%),
       and the hold channel lies outside it. The output FIFO and the
       exponential buffer's registers are placed outside the regions.
     - run 034's placement and its 0 gcell edges over capacity
   * - U4
     - The regions table accounts for 9,456 of 12,328 um2 of cells and gives
       no fill for the 2,872 um2 outside the regions.
     - minor
     - A row for the cells outside the regions: 3,255 um2 in 7,047 um2 of
       rows (46%) at global placement.
     - run 034
   * - U5
     - A 33.6 um group does not fit in two bands of 14.985 um, so its y and
       that of the neighbouring regions decide whether the uncrossed bands
       keep their full rows.
     - minor
     - The section gives the pairs' y (12.96 to 46.56 and 73.44 to 107.04
       um) and the edges of the neighbouring regions (12.69, 47.25, 72.63,
       107.19 um).
     - the floorplan check (macro places) and run 034's regions
   * - U6
     - The channels between the bands have no stated purpose or least
       width, and the crossed bands narrow them to 2.16 and 3.24 um.
     - minor
     - The section says what is placed outside the regions and keeps the
       channels at eight rows or more.
     - run 034: placement legal, spare clusters placed, detailed routing
       clean
   * - U7
     - The 4-lane layers section gives the top's M7 keep-out as 66.7 to
       133.3 um, the thirds of an early 200 um width; the 4-lane die is
       196.56 um wide, so its thirds are 65.52 to 131.04 um. The 4-lane
       placement section asks for at least 10 um in front of a pin edge
       but does not say of what, while the layout keeps 6.48 um free of
       logic.
     - minor
     - The M7 figure corrected, and the placement section now says that
       the 10 um are kept clear of other memories and the die edge (the
       floorplan check's rule) and the first 6.48 um free of logic (the
       soft blockage of ``flow/place.tcl``). The layout was always right:
       the M7 blockage is drawn from the die's width.
     - the 4-lane pin-band check of the views (middle third free of M7),
       unchanged since release 1.2
   * - U8
     - The ``hclk`` tree is said to lie near the south edge, but beta's
       write clock and registers lie in the north pair, 73 to 107 um up.
     - minor
     - The clock tree section says that the ``hclk`` tree reaches both
       pairs, and our clock report measures every ``hclk`` pin.
     - our clock report of run 034: ``hclk`` insertion 206.6 ps at SS,
       latest at beta's write clock, skew 31.0 ps

Review of the 1.1 GHz grade
---------------------------

The grade's section of the specification (Speed grade at 1.1 GHz) was read
by a reviewer with no part in it, who had only the requirements, the
specification and the grade's locked limits beside release 2.0's. The
reviewer recomputed the stage and port budgets at 0.909 ns, the crossing
bound, the reset lengths, the cycle counts, the SLVT share, clock insertion
and skew, scan room, power and the middle third's IR drop, and looked for
figures that silently assume a 1.0 ns period. The review ran no flow, and
the cases that held are not listed. The review of the grade in the
architecture plan found three faults, G1 to G3, which stand first in our
words. G4 to G11 are the reviewer's. Every fix has been made in the
specification, and none needed a change of the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade took the stage budgets of a 1.0 ns clock. Flop overhead,
       uncertainty and clock variation do not shrink with the period, so
       at 0.909 ns the budgets are about 643 ps between distant registers
       and 691 ps within a lane, and a stage built to 780 ps misses by
       about 90 ps. Release 2.0's worst path reads about -70 ps.
     - serious
     - The section gives its own budgets, and release 2.0's routed layout
       was timed at 0.909 ns and every failing path grouped by unit and
       kind before the plan was written, with what each group gets.
     - run 037 (-69.9 ps on 1,330 endpoints), placed timing of run 041,
       sign-off setup at SS
   * - G2
     - The 32 scan pairs are fixed by the pin file, and a boundary moved
       into a multiplier adds about 32 flops a lane, so a few such moves
       break the 450-flop rule.
     - moderate
     - Every moved boundary is counted in the plan, and swaps and sizing
       come first. The grade moves none.
     - run 038 (chain fit of the first synthesis), the placed chain report
       and the full-scan check of run 040
   * - G3
     - Nothing held the drop-in's cycle behaviour: limits of 300 and 160
       cycles and a GELU latency of at most 12 let one more scalar stage
       pass sign-off while software timed on release 2.0 and the top's
       residual stream would be wrong.
     - moderate
     - The grade's locked limits hold 287, 151 and 128 cycles a row and a
       GELU latency of exactly 11.
     - the goals check of the grade's sign-off and the bench's workload
       run (287, 151, 128, 11)
   * - G4
     - The section said that the repair swapped about 24,000 cells to
       SLVT while the share rose only from 11.8% to 17.5%. At 80,000 to
       90,000 cells, 24,000 more SLVT cells would make 38 to 42%, over the
       cap of 35%.
     - serious
     - The figure was the repair's count of threshold changes in both
       directions, most of which cancel. The section now gives the count,
       the net change of each threshold (3,613 more SLVT cells in the
       release candidate) and the SLVT share after placement and in the
       routed layout (12.1%).
     - our SLVT share check and sign-off's ``vt`` figure on the release
       candidate (run 041)
   * - G5
     - The bench patch changes only the module name, and the section did
       not say at which period the grade is simulated. At 0.909 ns ``hclk``
       is 2.75 ``clk`` cycles, so the crossings, commits, load windows and
       resets meet new edge patterns that a bench at 1.0 ns never shows,
       and a cycle-for-cycle comparison of runs at two periods cannot
       hold.
     - moderate
     - The section says that sign-off runs the bench at 0.909 ns (ratio
       2.75), that nine runs pass there, the resets run included, and that
       two fail on a timing assumption of the bench, on release 2.0's RTL
       too. The port comparison runs both designs at the same clocks, at
       each period.
     - runs 038 and 039, and sign-off's bench at 0.909 ns, whose two
       misses are listed
   * - G6
     - The power total counted no extra leakage, left 8.2 mW of release
       2.0's 44.8 mW unexplained and unscaled, and gave the top no current.
     - minor
     - The section names the three parts (logic and clock tree, the
       memories' own model figure, the 2.5 mW a memory that the
       specification counts), scales the first two with the frequency,
       and gives the current a rail. The integration notes give the
       measured figures.
     - sign-off's power and IR drop on the release candidate
   * - G7
     - The failing group "``in_mode[1]`` to ``in_ready``" names two ports.
       A path from pin to pin would have only 909 - 400 - 450 - 30 = 29 ps.
     - minor
     - The row names the end, the input port's ``in_ready`` register, and
       the section says that no path runs from pin to pin.
     - run 037's path list, sign-off's port budgets
   * - G8
     - The scan room of about 1,150 flops includes the two ``hclk``
       chains, which ``clk`` flops cannot use, and 630 ``hclk`` flops
       stood against the derivative's 628.
     - minor
     - The room is given a clock: 905 flops on ``clk`` and 243 on
       ``hclk``, with the two reset synchronizer flops of each clock off
       the chains.
     - run 038 (chain fit), the full-scan check of run 040
   * - G9
     - That no memory path fails at 0.909 ns rests on the typical-only
       view and its 10% derate, was not marked as an estimate, and gave no
       slack.
     - minor
     - The section marks the memory paths as estimates and gives their
       worst setup slack on the release candidate.
     - sign-off's timing of the release candidate, whose memory paths it
       notes as estimates
   * - G10
     - A synchronizer's first stage has 819 ps to settle at 0.909 ns
       instead of 910 ps, and no failure rate is stated at either period.
     - minor
     - The section gives the settling time and says that the kit's views
       have no metastability figures, so no failure rate can be computed.
       The synchronizers stay two flops, and the item is listed as open.
     - none: an open item in the README
   * - G11
     - The constraints row gave the 909 ps clock for ``func.sdc`` only,
       while the layout reads ``implement.sdc``.
     - minor
     - The row names every file that sets the period.
     - the files in ``constraints/x8_1100``, and the layout's placed
       timing at 0.909 ns

Review of the bench's clock-ratio correction
--------------------------------------------

The grade's bench corrects two clock-ratio assumptions of the locked bench
(run 043). A reviewer with no part in the correction read its first
version against the interface specification (sections Gamma and beta,
When in_ready is high, Configuration, and the ``CTRL`` and ``STATUS``
registers), rebuilt the grade's sources with the same chain and bound a
probe into the bench. It ran the ``ahb`` and ``commit`` runs at 0.909 and
1.0 ns, the two listed faults at six periods (0.880, 0.909, 0.950, 1.002,
1.054 and 1.100 ns), and a fault of its own and its proposed change over
the 112 periods of the sweep. It ran no sign-off, netlist, other seed or
other ``hclk`` phase. C1 to C5 are the two failing cases of run 039 and
the two faults, which the first version handled correctly. The fixes of
C6, C7, C9, C11 and C13 are in the correction as committed, and run 043
and the grade's sign-off run cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``ahb`` run at 0.910 ns, step "LOAD cleared and set again": beat 0
       of segment 16 is taken on the fifth rising ``clk`` edge after the
       write of ``CTRL`` = 0 ends, which the interface allows, and the
       locked bench flagged it.
     - none, holds
     - none needed
     - the ``ahb`` runs of the sweep, 112 of 112 on both RTLs
   * - C2
     - ``ahb`` run at the six periods above 1.0 ns where the locked bench
       failed, and the step with segment 10: the first beat is decided
       3.57 to 4.39 ns after the clearing write, under the locked bench's
       3.75 ns at some phases. The grade takes it on the fifth rising
       ``clk`` edge after the write at every period, after the corrected
       mark has ended. A run at exactly 0.909 ns (a copy with 100 fs
       precision) passes too.
     - none, holds
     - none needed
     - the sweep
   * - C3
     - ``commit`` run at 0.910 ns: block 3 reaches position 7 with 33 of
       its rows left, and a position that is not reached still fails the
       run.
     - none, holds
     - none needed
     - the sweep
   * - C4
     - Fault "beat in the load window": the ``ahb`` run fails at every
       period tried, first in a step that the correction leaves alone, and
       6 to 16 beats fall under the corrected marks too.
     - none, holds
     - none needed
     - sign-off's ``faults`` check
   * - C5
     - Fault "commit in an open row": the ``commit`` and ``ahb`` runs fail
       at every period tried, first at block 1, position 0.
     - none, holds
     - none needed
     - sign-off's ``faults`` check
   * - C6
     - The first version ended the mark on the ``hclk`` edge that ends the
       clearing write, before the core can have seen the clear through its
       synchronizer. A core that reopens without the synchronizer takes
       beat 0 on the second ``clk`` edge and passed at all 112 periods,
       where the locked bench failed it.
     - moderate
     - The mark ends on the third rising ``clk`` edge after that write,
       and the interface specification now gives the earliest edge for a
       beat (the fourth). The grade takes its first beat on the fifth.
     - the sweep, and the third fault
   * - C7
     - The first version stopped the stream at the next position as soon
       as a commit cleared, so positions 1 to 7 were committed in a stream
       that had stood still for about 40 cycles with no GELU beat inside,
       at every period, 1.0 ns included.
     - serious
     - After the shadow writes the held row goes on, and the stream stops
       at the same position of the next row of the block. The reviewer
       counted 3 to 6 GELU beats inside at each commit over the sweep.
     - the sweep
   * - C8
     - In a stopped stream a stop row could be checked against two
       generations, and the run alternates two register sets, so a core
       that applied the commit inside that row could pass it (6 of 8 such
       rows with the second fault).
     - moderate
     - the fix of C7, after which every stop row had one generation
     - the sweep, the second fault
   * - C9
     - ``close_window`` ended the mark when its write returned, 1.25 ns
       before the write ended (as in the locked bench).
     - minor
     - While the corrected rule is on, the mark ends only on the edge
       that the correction gives.
     - the ``ahb`` run
   * - C10
     - The mark is set again only when the bench reads the window open,
       9 to 24 ns after the core opened it, and no check covers a new
       request closing the input at the next row boundary (as in the
       locked bench).
     - minor
     - none: the bench cannot know when the core sees the request
     - nothing; listed
   * - C11
     - Both listed faults fail first in steps that the correction does
       not touch, so they would pass a wrong correction.
     - moderate
     - A third fault (``tests/faults/reopen_before_sync.patch``) reopens
       the input without the synchronizer. It passes the first version and
       must fail the committed one.
     - sign-off's ``faults`` check
   * - C12
     - The two new checks that the mark has ended after each clearing
       sequence are not needed for the fix.
     - minor
     - kept, as checks of the bench's own mark
     - the ``ahb`` run
   * - C13
     - The clearing write was recognised without its transfer type, so
       an idle transfer to ``CTRL`` would have ended the mark.
     - minor
     - The write must be a NONSEQ or SEQ transfer.
     - reading the patch
   * - C14
     - ECO 1's step with refused table writes keeps the old mark, because
       the corrected rule starts later in the run. It holds, since no row
       waits at the input there.
     - minor
     - none: the step is ECO 1's and holds
     - the ``ahb`` run
