#!/bin/bash
# $1 database, $2 whole-block marker report, $3 output folder, $4 processes
set -eo pipefail
db=$1
report=$2
out=$3
shards=$4

rm -rf "$out"
mkdir -p "$out"
pids=()
for ((shard = 0; shard < shards; shard++)); do
  RECHECK_DB=$db RECHECK_MARKERS=$report RECHECK_DIR=$out RECHECK_SHARD=$shard/$shards FLOW_THREADS=1 \
    ${OPENROAD:-openroad} -no_init -no_splash -threads 1 -exit -log "$out/shard_$shard.log" flow/marker_recheck.tcl \
    > /dev/null 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  echo "marker recheck: a process failed, see $out/shard_*.log"
  exit 1
fi

cat "$out"/recheck_*.txt | sort -n > "$out/recheck.txt"
markers=$(grep -c "^violation type:" "$report" || true)
lines=$(wc -l < "$out/recheck.txt")
if [ "$markers" != "$lines" ]; then
  echo "marker recheck: $lines results for $markers markers of $report"
  exit 1
fi
echo "marker recheck: $markers markers of $report checked again on their own boxes in $shards processes"
