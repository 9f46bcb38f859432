passed=0
failed=0
failures=""
step_names=""

# a step's output goes to the terminal and to build/steps/NAME.log, where summary finds its sign-off verdict
step() {
  local name=$1
  local status
  local start=$SECONDS
  shift
  mkdir -p build/steps
  step_names="$step_names $name"
  echo "$run_name: $name: $*"
  "$@" 2>&1 | tee build/steps/$name.log
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "$run_name: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "$run_name: $name FAILED in $((SECONDS - start)) s"
  fi
}

# signoff exits 0 on an OPEN or PARTIAL verdict, so a step that ran it passes; its verdict is listed here
open_levels=""
summary() {
  local name line
  for name in $step_names; do
    line=$(grep -h "^SIGNOFF " build/steps/$name.log 2>/dev/null | tail -1)
    [ -n "$line" ] || continue
    echo "$run_name: $name: $line"
    case $line in
      "SIGNOFF PASS "*) ;;
      *) open_levels="$open_levels $name" ;;
    esac
  done
  [ -z "$failures" ] || echo "$run_name: failed:$failures"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# for a full sign-off run, after summary: every step passed and every sign-off step printed SIGNOFF PASS
signed_off() {
  if [ "$failed" -eq 0 ] && [ -z "$open_levels" ]; then
    echo "$run_name: signed off"
    return 0
  fi
  echo "$run_name: not signed off:$failures$open_levels"
  return 1
}

# a step in the background, its output in build/steps/NAME.log; await waits for one and counts it, collect for
# the rest
background() {
  local name=$1
  shift
  background_after "" "$name" "$@"
}

# a background step that starts once every step named in its first argument has ended, whatever their results
background_after() {
  local priors=$1
  local name=$2
  shift 2
  mkdir -p build/steps
  rm -f build/steps/$name.rc build/steps/$name.time
  step_names="$step_names $name"
  echo "$run_name: $name (background${priors:+ after $priors}): $*"
  (
    for prior in $priors; do
      while [ ! -e build/steps/$prior.rc ]; do sleep 20; done
    done
    start=$SECONDS
    "$@" > build/steps/$name.log 2>&1
    status=$?
    echo $((SECONDS - start)) > build/steps/$name.time
    echo $status > build/steps/$name.rc.part
    mv build/steps/$name.rc.part build/steps/$name.rc
  ) &
  background_names="${background_names:-} $name"
}

count_background() {
  local name=$1
  if [ "$(cat build/steps/$name.rc 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "$run_name: $name passed in $(cat build/steps/$name.time) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -20 build/steps/$name.log
    echo "$run_name: $name FAILED in $(cat build/steps/$name.time 2>/dev/null) s"
  fi
}

await() {
  local name=$1
  local rest=""
  local other
  while [ ! -e build/steps/$name.rc ]; do sleep 20; done
  count_background $name
  for other in ${background_names:-}; do
    [ "$other" = "$name" ] || rest="$rest $other"
  done
  background_names=$rest
}

collect() {
  wait
  local name
  for name in ${background_names:-}; do
    count_background $name
  done
  background_names=""
}
