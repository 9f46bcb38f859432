passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "$run_name: $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "$run_name: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "$run_name: $name FAILED"
  fi
}

summary() {
  [ -z "$failures" ] || echo "$run_name: failed:$failures"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
