=====================================================================
Run s8: make signoff on a clean checkout, to the ECO stage's route
=====================================================================

Run s8 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 80c6d85, with ``build/`` on a new
folder. It did not finish: the machine was shut down while the ECO stage was routing, and the build folder
and the log were lost with it. The figures below were read from the log while the run went on.

Commits during the run
======================

The clone was fast-forwarded with ``git pull`` while the run was in global and detailed routing, to c4d419c,
9f354a8, d9d855f and f6a239d. Those commits change only the revisions' scripts (``eco/``, ``mk/eco.mk``) and
the ECO stage's buffer script (``flow/limit_buffers.tcl``, d2e6495); the running make had read 80c6d85's
Makefile, and the stages from synthesis to detailed routing ran on 80c6d85's flow files. So s8 is not one
commit's run, and it is not the one-go run that the release asks for.

Stages
======

=================== ============ ======================================================================
stage               time         figures
=================== ============ ======================================================================
synthesis           59 s
floorplan           45 s
global placement    4 min 12 s
resize              1 min 48 s
detailed placement  1 min 48 s
clock tree          8 min 21 s
global route        73 min 51 s  setup -1.630 ns (TNS -375.4) on the scaled estimate; 26 memory pin cells
                                 brought in front of the keep-out; hold -0.221 ns after the move, +0.005 ns
                                 after one more hold repair round; 0 cells left behind a macro
detailed route      42 min 42 s  markers 23233, 3364, 2815, 49, 3, 0; antenna rounds 34, 2, 0;
                                 4,754,138 um of wire
extraction          --           setup -0.292 ns at slow (max RC), hold -0.040 ns at fast (min RC), 2 slew
                                 and 3 capacitance pins
ECO stage repair    --           setup +0.052 ns and hold +0.050 ns on the stage's estimate (hold in 26
                                 rounds plus one, with delay cells); buffers at the drivers
                                 ``_136572_/Y`` and ``hold27854/X`` (``flow/limit_buffers.tcl``); slew
                                 pins 0; setup +0.097 ns after them
ECO stage route     over 40 min  in its antenna rounds at the stop (3, then 1 violation)
=================== ============ ======================================================================

Global and detailed routing are the same as s6's and a12's in kind: no overflow, the estimator's memories
no longer stall the fifth iteration (TopMetal1 over u_chan0 and u_chan1, review row 31).

What was not reached
====================

Final database, GDS, ``signoff run``, the own checks and both revisions. Run s9 is the next clean run.
