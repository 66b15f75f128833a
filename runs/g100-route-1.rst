g100-route-1: the 100 MHz grade's detailed route
================================================

``make g100-route`` (seven threads) on g100-grt-2's database, with release
1.x's stage script: fill cells first, detailed route, then up to three
antenna rounds with diodes.

::

  [INFO DRT-0199]   Number of violations = 20998.    (first pass, 9 min)
  [INFO DRT-0199]   Number of violations = 6760.
  [INFO DRT-0199]   Number of violations = 5823.
  [INFO DRT-0199]   Number of violations = 151.
  [INFO DRT-0199]   Number of violations = 0.        (27 min in all)
  [INFO ANT-0002] Found 61 net violations.
  antenna: round 1, 0 cells moved by the diodes, 0 of their nets routed again
  [INFO ANT-0002] Found 5 net violations.
  antenna: round 2, 0 cells moved by the diodes, 0 of their nets routed again
  [INFO ANT-0002] Found 3 net violations.
  antenna: round 3, 0 cells moved by the diodes, 0 of their nets routed again
  [INFO ANT-0002] Found 1 net violations.
  [INFO DRT-0199]   Number of violations = 0.        (after the last round)

The router ended each pass with no violation. Release 1.0's route of the
same stage had 20,028, 6,768 and 6,410 violations in its first passes and
ended with no antenna violation after its third round; the grade ends its
three rounds with one net over the ratio, which the ECO rounds' own antenna
rounds see again (the stage's check; sign-off's ``antenna`` check judges
the final database). Total wire 3.75 m. The stage took 50 minutes
(14:24 to 15:14 UTC) with release 1.0's rebuild routing beside it.
