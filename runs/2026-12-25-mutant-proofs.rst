Equivalence runs on the surviving mutants
=========================================

Run ``mutant-proofs``: ``make mutant-proofs`` and ``make
mutant-proofs-selftest`` with the files of commit ``258200d`` on 2026-12-25, as two makes
side by side, each mode with 240 s and 2 threads. The sign-off's mutation
run of release 1.1 (run ``signoff-5``) left seven partition mutants and
six top mutants alive, and their run record argues each one harmless by
reading the RTL. Here each of them was written as a patch of the RTL that
makes the sign-off's change in the one instance that it changed, and the
equivalence checker compared the patched design with the original. The
sign-off changes the same generated instances in every run, so the numbers
stay valid while the RTL does not change.

The self-test passes: partition mutant 1, which the testbench catches,
comes out as a difference in 130 s. A patch that does not apply and a
checker missing from the path each stop the run.

.. code-block:: text

   mutant          verdict      replace (no reset assumed)   reset
   partition 21    no answer    exit 2, 201 s                exit 2, 224 s
   partition 26    no answer    exit 2, 202 s                exit 2, 220 s
   partition 27    no answer    exit 2, 208 s                exit 2, 230 s
   partition 31    difference   exit 1, 41 s                 exit 1, 60 s, u_coord.u_macro.A_MEN, frame 160
   partition 91    no answer    exit 2, 207 s                exit 2, 229 s
   partition 96    difference   exit 1, 44 s                 exit 1, 69 s, stat_generations[0], frame 196
   partition 97    not proved   exit 2, 214 s                exit 1, 39 s, one frame, from an unreachable state
   top 20          no answer    exit 2, 223 s                exit 2, 240 s
   top 23          no answer    exit 2, 221 s                exit 2, 240 s
   top 24          no answer    exit 2, 227 s                exit 2, 240 s
   top 26          difference   exit 1, 164 s, u_part2.u_bank3.u_macro.A_DIN[31], frame 240
   top 96          no answer    exit 2, 222 s                exit 2, 240 s
   top 97          no answer    exit 2, 228 s                exit 2, 240 s

No survivor was proved in its own level. The results, by cause:

* No answer (partition 21, 26, 27 and 91, top 20, 23 and 97): each changes
  a register's value or reset value that no later step reads (a degree
  counter, a comparator stage, the tail counter, a configuration stage, a
  read register's bit). The checker found no relation between the two
  designs' registers, and a proof needs an invariant of the reachable
  states. Longer runs of partition 21, 26, 27 and 91 (400 to 490 s on 4
  threads) gave no answer either.
* Differences at a macro's pins (partition 31, top 26): the mutant makes an
  extra read of the coordinate macro, or writes another bit 31 into a
  segment bank entry. The checker compares macros at their pins, so a
  change that the memory's later use hides cannot be shown harmless here.
* A difference at a port (partition 96): the partition's generation count
  at its pins. On the flat top, where that port is left open, the same
  change in all four partitions was proved equal in 20 s (a run by hand of
  ``tools/mutant_proof.py`` with the top's design; it is not in the
  summary).
* Partition 97: from reset the checker's one-frame trace starts in a state
  that the reset does not reach (the extractor running while the loader
  sorts), so it is no counterexample, and no proof either.
* Top 24 and 96 change the BIST done of partition 3 in the column merge
  and a bank's enable during scan shift. Both need a BIST run of about
  2,600 cycles or the TAP's test mode to show, and the checker found no
  trace in its budget. Top 24 is caught by ``make bench-faults``.

The survivors therefore stay argued, as the record of run ``signoff-5``
gives, and are listed as a weakness in the README.

Not run
-------

The open checkers (eqy and sby with induction, ``dsec``) were not tried.
Each mode had 240 s, not the 1,200 s first planned, so that all 28 runs fit
in the time.
