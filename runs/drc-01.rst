drc-01: DRC windows of further draws
====================================

The sign-off command's DRC deck judges 44 of the die's 216 windows in each run
(18 columns by 12 rows of 9.65 um), drawn with a weight on the signal wires
that each window holds. The default draw is fixed for a given layout, so the
recorded whole runs judged nearly the same windows. The DRC check alone was
therefore run with fourteen other draws on the signoff-04 layout, which is
also the layout of release-1.0, from the fresh clone's build folder:

.. code-block:: text

   signoff run signoff/txpm.toml --only drc --seed N -D flow_dir=build/flow --out build/drc-seedN -j 4

Each of seeds 1 to 14 passed (``PASS drc 3 of 3 items passed``, 438 to
545 s each, 97,221 to 101,578 markers in the rules that stock blocks break
too, which are not judged). ``make drc-windows`` names the windows of each
run (column.row from the die's lower left corner):

.. code-block:: text

   signoff-02:
       0.0 1.2 1.5 1.6 2.7 2.10 3.6 4.10 5.5 5.7 5.8 7.0 7.3 7.4 7.7 8.1
       8.5 9.4 9.5 9.8 10.4 10.6 10.7 10.8 11.4 12.0 12.1 12.2 13.0 13.1
       13.4 13.5 13.6 13.8 14.1 14.2 14.4 14.5 15.3 15.8 16.0 16.1 16.5
       16.10
   signoff-03, signoff-04 and release-1.0:
       0.0 1.2 1.5 1.6 2.7 2.10 3.6 4.10 4.11 5.7 5.8 7.0 7.3 7.4 7.7 8.1
       8.5 9.4 9.5 9.8 10.4 10.6 10.7 10.8 11.4 11.8 12.0 12.1 12.2 13.0
       13.1 13.4 13.5 13.6 13.8 14.2 14.4 14.5 15.8 16.0 16.1 16.5 16.10
       17.10
   seed 1:
       0.4 0.6 1.1 1.4 2.10 3.3 4.3 4.5 4.7 4.10 5.6 6.3 7.0 8.6 8.10 9.6
       10.6 11.2 11.3 11.10 12.0 12.5 13.4 13.5 13.6 13.9 14.5 14.8 15.0
       15.1 15.8 15.9 15.11 16.0 16.2 16.3 16.9 16.11 17.2 17.3 17.5 17.6
       17.9 17.11
   seed 2:
       0.2 0.11 1.1 1.4 1.6 2.1 3.4 3.8 4.4 5.6 5.7 6.3 6.4 6.6 6.8 7.5 7.8
       8.6 8.9 9.5 9.10 9.11 10.0 10.8 11.0 11.2 13.5 14.0 14.3 14.4 14.5
       14.6 15.4 15.5 15.8 15.11 16.3 16.4 16.8 17.1 17.2 17.7 17.8 17.10
   seed 3:
       0.2 0.3 0.7 1.6 2.4 2.8 4.4 4.5 5.7 7.7 7.8 8.4 8.6 8.7 9.3 9.7 9.8
       10.1 10.4 10.5 10.8 11.1 11.2 11.4 11.5 11.8 11.10 12.0 13.6 13.8
       14.6 14.11 15.3 15.5 15.6 15.11 16.0 16.1 16.2 16.5 16.8 16.10 16.11
       17.4
   seed 4:
       0.0 0.1 0.5 0.9 0.10 1.0 1.4 1.8 2.7 4.0 4.4 4.5 4.6 4.7 4.10 5.3
       5.9 6.2 6.6 6.9 7.8 9.5 9.8 11.5 11.8 12.1 12.2 12.4 12.5 12.7 14.2
       14.5 14.7 15.1 15.5 15.7 15.8 15.9 15.10 16.1 16.4 16.5 17.5 17.6
   seed 5:
       0.0 0.3 0.4 0.10 0.11 1.0 1.4 1.5 1.6 1.9 2.4 4.0 5.4 5.9 6.3 7.0
       7.1 7.5 7.7 8.10 9.4 9.6 10.8 11.2 11.5 11.8 11.9 12.5 12.6 13.2
       13.4 13.5 15.1 15.2 15.4 15.5 15.8 16.1 16.6 16.8 16.11 17.2 17.4
       17.5
   seed 6:
       0.6 1.2 1.7 2.7 2.10 3.7 4.2 4.5 4.7 4.9 5.3 5.10 6.3 6.7 8.2 8.5
       8.6 8.8 9.4 9.6 10.9 11.2 11.3 11.7 11.8 12.5 12.6 13.3 13.4 13.5
       14.0 14.1 14.7 14.8 15.1 15.2 15.4 15.11 16.0 16.3 16.6 16.8 17.3
       17.5
   seed 7:
       0.2 0.4 1.0 1.7 1.8 1.9 2.4 2.5 2.8 3.2 4.2 4.6 4.9 5.2 5.5 5.6 5.7
       6.3 6.5 6.10 7.4 8.6 9.4 9.6 9.7 9.11 11.2 11.3 11.11 13.3 13.4 13.5
       14.10 15.0 15.1 15.3 15.4 15.5 15.11 16.3 16.8 16.11 17.7 17.9
   seed 8:
       0.1 0.11 1.1 1.4 1.6 1.11 2.1 2.2 2.7 2.10 3.5 4.0 4.4 4.5 4.7 4.9
       6.4 6.7 6.10 7.6 7.7 8.3 8.4 8.8 8.9 9.5 10.4 11.2 11.5 11.7 12.1
       13.2 13.3 13.5 13.6 14.0 14.1 14.7 15.0 15.2 15.7 16.5 16.9 17.4
   seed 9:
       0.1 0.4 1.5 1.6 1.8 2.4 2.6 3.5 4.1 4.2 4.5 6.3 6.4 6.6 6.8 7.6 8.1
       8.4 9.5 9.6 9.7 10.4 10.8 12.5 13.3 13.4 14.0 14.2 14.3 15.3 15.5
       15.6 16.2 16.5 16.8 16.9 16.10 16.11 17.2 17.4 17.5 17.6 17.10 17.11
   seed 10:
       0.1 0.8 0.9 0.10 1.1 1.4 1.5 1.8 1.10 2.5 3.7 3.8 4.2 4.3 5.6 6.1
       6.3 6.6 6.8 7.5 7.8 8.8 8.10 9.7 10.4 10.5 12.0 13.0 13.5 14.8 14.9
       14.10 15.0 15.1 15.8 15.10 15.11 16.2 16.3 16.5 16.7 17.5 17.6 17.11
   seed 11:
       0.2 0.5 0.9 0.10 1.0 1.2 1.3 1.4 1.6 1.11 2.5 2.11 3.4 3.5 4.2 4.5
       4.6 4.7 5.5 5.7 6.1 6.3 6.4 6.6 6.8 9.5 9.7 9.8 10.4 10.6 10.8 12.0
       12.1 12.5 13.6 14.2 14.5 14.9 15.9 16.5 16.9 17.0 17.1 17.4
   seed 12:
       0.7 0.8 1.3 1.7 2.1 2.4 2.11 3.7 4.2 5.4 5.5 5.6 6.4 6.10 7.7 7.8
       7.11 8.3 8.7 8.10 9.3 9.8 10.3 10.5 10.9 11.4 11.10 12.0 13.2 13.9
       14.1 14.7 14.9 15.3 15.4 15.6 15.8 15.11 16.4 16.5 16.6 16.10 17.4
       17.11
   seed 13:
       1.1 1.6 1.10 1.11 2.2 2.7 2.10 3.8 4.3 4.4 4.7 5.5 5.6 6.6 6.7 7.6
       8.3 8.4 8.7 8.11 9.1 10.6 11.3 12.1 12.2 12.4 13.0 13.2 13.9 14.0
       14.2 14.7 15.1 15.2 15.4 15.5 15.7 15.11 16.4 16.7 16.9 16.11 17.3
       17.5
   seed 14:
       0.1 0.5 0.8 1.1 1.2 1.7 2.5 2.7 3.4 4.3 4.5 4.7 4.11 5.7 6.3 6.8 7.6
       8.10 9.0 9.3 9.6 10.8 11.1 11.6 11.10 12.1 12.2 12.5 12.6 12.7 13.0
       13.7 14.2 14.4 14.6 14.11 15.0 15.4 15.8 16.1 16.7 17.3 17.4 17.10

Together with the recorded whole runs, 186 of the 216 windows have been
judged and passed, and 30 never have been:

.. code-block:: text

   2.0 2.3 2.9 3.0 3.1 3.9 3.10 3.11 4.8 5.0 5.1 5.11 6.0 6.11 7.2 7.9
   7.10 8.0 9.2 9.9 10.2 10.10 10.11 12.3 12.8 12.9 12.10 12.11 13.10
   13.11

Of these, 20 lie at least half over a memory, where few signal wires run and
the memory is a black box without layout, and 10 lie partly over a memory or
in the channels beside the memories (2.0, 2.3, 2.9, 4.8, 6.0, 6.11, 8.0, 9.2,
9.9, 12.3). The window files of signoff-01 were not kept, so its draw is not
known.
