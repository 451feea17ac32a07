#!/bin/bash
# laypnr's parasitics warnings in a flat timing log: STA-3192 (loads not
# joined to their driver), STA-3366 (nets without parasitics) and STA-3387
# (a later SPEF gave whole a net that earlier ones gave in part). The last
# means that one level's wires were dropped, so it fails.
log=$1
test -r "$log" || { echo "$log is missing"; exit 1; }
grep -h "STA-3192\|STA-3366\|STA-3387" "$log"
! grep -q "STA-3387" "$log"
