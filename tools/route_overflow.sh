#!/bin/bash
# -----------------------------------------------------------------------------
# route_overflow.sh
# Global-route overflow from the router's log
# -----------------------------------------------------------------------------

# The router prints its final congestion table after the first route, and a
# GRT-9010 line for every later route that leaves overflow. A repaired route
# that leaves none prints nothing, so the stage's own closing line must be
# there to count it as zero.
log=$1
[ -r "$log" ] || { echo "route log $log not found"; exit 1; }

# A functional ECO routes only its own nets, incrementally, and closes that
# route with its own line. Only GRT-9010 lines after its net count show
# overflow there.
if grep -q '^eco change global route:' "$log"; then
    tracks=$(awk '/^eco change: [0-9]+ nets to route again/ {after = 1}
                  after && /GRT-9010\]/ {tracks = $0; sub(/.* by /, "", tracks); sub(/ tracks.*/, "", tracks)}
                  /^eco change global route:/ {print (after ? (tracks == "" ? 0 : tracks) : "none"); exit}' "$log")
    [[ "$tracks" =~ ^[0-9]+$ ]] || { echo "incremental overflow not read from $log"; exit 1; }
    echo "incremental_route_tracks $tracks"
    exit 0
fi

grep -q '^global route repaired:' "$log" || { echo "no repaired global route in $log"; exit 1; }

first=$(awk '/GRT-0096\] Final congestion report/ {table = 1}
             table && /^Total / {print $NF; exit}' "$log")
[ -n "$first" ] || { echo "no final congestion table in $log"; exit 1; }

repaired=$(awk '/^Total / {after = 1}
                after && /GRT-9010\]/ {tracks = $0; sub(/.* by /, "", tracks); sub(/ tracks.*/, "", tracks)}
                /^global route repaired:/ {print (tracks == "" ? 0 : tracks); exit}' "$log")
[[ "$repaired" =~ ^[0-9]+$ ]] || { echo "repaired overflow not read from $log"; exit 1; }

echo "first_route_tracks $first"
echo "repaired_tracks $repaired"
