[INFO DRT-0195] Start 0th optimization iteration.
    Completing 30% with 20502 violations.
[ERROR DRT-1231] Pin u_tracker.entry_successor_valid\[11\]$_DFFE_PN0P_/RESET_B does not have access point
[ERROR DRT-1231] Pin u_tracker.entry_successor_valid\[11\]$_DFFE_PN0P_/RESET_B does not have access point
[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(50.14, 510.87) end=(47.38, 511.02), layer met3 on net u_replay.g_half\[0\].u_replay.select0_n
[ERROR FLW-0063] detailed route stopped on DRT-1231; the stage's next try routes the nets that its log names anew
