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

# a step in the background, its output in build/steps/NAME.log; collect waits for all of them and counts them
background() {
  local name=$1
  shift
  mkdir -p build/steps
  step_names="$step_names $name"
  echo "$run_name: $name (background): $*"
  ( start=$SECONDS; "$@" > build/steps/$name.log 2>&1; echo $? > build/steps/$name.rc
    echo $((SECONDS - start)) > build/steps/$name.time ) &
  background_names="${background_names:-} $name"
}

collect() {
  wait
  local name
  for name in ${background_names:-}; do
    if [ "$(cat build/steps/$name.rc 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
      echo "$run_name: $name passed in $(cat build/steps/$name.time) s"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      tail -20 build/steps/$name.log
      echo "$run_name: $name FAILED in $(cat build/steps/$name.time 2>/dev/null) s"
    fi
  done
  background_names=""
}
