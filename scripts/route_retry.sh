#!/usr/bin/env bash
set -u
[ $# -ge 5 ] || { echo "usage: route_retry.sh WORK STEM LIST ATTEMPTS COMMAND..."; exit 2; }
work=$1
first_stem=$2
list=$3
attempts=$4
shift 4

# a stop on DRT-1231 names a pin whose net kept its wires. that net loses them too and the route runs again, with
# the names kept in a file a line each because they carry dollar signs and backslashes. exit status 3 means that the
# last attempt still stopped on DRT-1231, and 1 any other failure
stem=$first_stem
attempt=1
until "$@" RUN_LOG_NAME_STEM=$stem ECO_REROUTE_LIST=$list; do
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $work/logs/$stem.log)
  if [ -z "$pins" ]; then
    exit 1
  fi
  if [ $attempt -ge $attempts ]; then
    exit 3
  fi
  printf '%s\n' "$pins" >> $list
  attempt=$((attempt + 1))
  stem=${first_stem}_$attempt
done
