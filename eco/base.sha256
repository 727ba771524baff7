# Base of the metal-only ECOs: release 1.1 (commit 88b59aa, run 27), final.def of the finish stage and final.gds of the GDS merge
5f894cf04e0587181916528b7e75c9ca2d84a5f6c5b06a8b0df9f76ab83d4d67  final.def
6ae379b062efc790d842a0f58ddaaca546d1102beb00a1dbc35dd77705705ef2  final.gds
