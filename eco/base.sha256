# Base of the metal-only ECOs: release 1.2 (the layout of 1f2a0af, run 36),
# final.def of the finish stage and final.gds of the GDS merge. Release 1.1's
# base (run 27) is in this file at the commits of eco/rev3.
41b35be9890e8d7442855318e26118d8765e2fb903e4a9ca94fc9fed9d1599a7  final.def
2d61e0a0a97f81a12e0c75c94c88f7cbb6b349dfc30b1505e83f69978670b306  final.gds
