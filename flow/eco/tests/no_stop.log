[INFO DRT-0195] Start 0th optimization iteration.
[ERROR DRT-0073] No access point for some pin.
