Run 027: the released line rebuilt to the digit, and its check
===============================================================

The eight-lane derivative shares ``rtl/``, ``constraints/``, ``tools/`` and
the Makefile with the 4-lane releases, so ``make`` must keep rebuilding
release 1.2's base layers exactly, or the metal-only releases 1.3 and 1.4
no longer apply. ``signoff/released.md5`` now holds five md5 sums, and
``make released-check`` compares them. ``make signoff`` runs it once the
three layouts are built and fails on a difference.

Baseline
--------

A fresh clone of f970da2 (run 023's sources and documents) rebuilt
``make gds``, ``make eco1`` and ``make eco2`` from an empty build folder in
about four minutes. The three routed DEFs have run 023's sums, and the two
netlists give the sums that the file records for them, since run 023 kept
none.

.. list-table::
   :header-rows: 1

   * - File
     - md5
     - Source of the sum
   * - ``build/flow/synth/merlin_nlu.v``, release 1.2's netlist
     - ``7f908b79c95bf7703c539493c9b3d17f``
     - this run
   * - ``build/flow/results/asap7/merlin_nlu/base/6_final.def``, release 1.2
     - ``2e25e415bb34d96024c7b2c1b45297a3``
     - run 023
   * - ``build/eco1/synth/merlin_nlu.v``, ECO 1's reference netlist
     - ``b2f83882fde83df0cdd5a4202d586443``
     - this run
   * - ``build/flow/results/asap7/merlin_nlu/eco1/6_final.def``, release 1.3
     - ``0fc7afa35a9fbd3fc5abcb1e422841bb``
     - run 023
   * - ``build/flow/results/asap7/merlin_nlu/eco2/6_final.def``, release 1.4
     - ``75db498834ed0d8f846bec565d8747cb``
     - run 023

The same clone moved to de70755, which adds the chain count as a parameter
of ``merlin_nlu``, the derivative's top and sources and the check itself,
rebuilt all five from an empty build folder to the same sums:

::

    build/flow/synth/merlin_nlu.v: OK
    build/flow/results/asap7/merlin_nlu/base/6_final.def: OK
    build/eco1/synth/merlin_nlu.v: OK
    build/flow/results/asap7/merlin_nlu/eco1/6_final.def: OK
    build/flow/results/asap7/merlin_nlu/eco2/6_final.def: OK

The derivative's make rules were not yet committed at de70755, so an empty
``x8/flow.mk`` stood in for the include.

The check fails on a changed input
----------------------------------

Two changed inputs, each made by hand in that clone and taken back:

* ``PLACE_DENSITY`` from 0.62 to 0.63 in ``flow/config.mk``. ``make gds
  eco1 eco2`` rebuilt from placement on, and ``make released-check``
  failed on the three DEFs with the netlists unchanged (exit 2):

  ::

      build/flow/synth/merlin_nlu.v: OK
      build/flow/results/asap7/merlin_nlu/base/6_final.def: FAILED
      build/eco1/synth/merlin_nlu.v: OK
      build/flow/results/asap7/merlin_nlu/eco1/6_final.def: FAILED
      build/flow/results/asap7/merlin_nlu/eco2/6_final.def: FAILED
      md5sum: WARNING: 3 computed checksums did NOT match

  With the setting back at 0.62 the stage sums redid placement, and all
  five sums matched again.

* ``GELU_INFLIGHT_LIMIT`` from 12 to 11 in ``rtl/nlu_pkg.sv``. ``make
  released-check-netlists``, which CI runs, failed on both netlists, and
  passed again once the line was restored.
