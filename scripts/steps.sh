passed=0
failed=0
listed=0
summary=()

# a step of the project's own is excused only by a pending row under its own key
listed_miss() {
  [ -f signoff/pending ] && grep -qE "^$1[[:space:]]" signoff/pending
}

# count a finished step: count NAME STATUS START
count() {
  local name="$1" status="$2" start="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("PASS    $name ($(( $(date +%s) - start )) s)")
  elif listed_miss "$name"; then
    listed=$((listed + 1))
    summary+=("LISTED  $name ($(( $(date +%s) - start )) s), see signoff/pending")
  else
    failed=$((failed + 1))
    summary+=("FAIL    $name ($(( $(date +%s) - start )) s)")
  fi
  tail -n 25 "$logs/$name.log"
}

step() {
  local name="$1"
  shift
  local start status
  start=$(date +%s)
  echo "=== $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  status=$?
  count "$name" "$status" "$start"
}

# steps side by side, each a name and a command without arguments: side_by_side NAME COMMAND ...
side_by_side() {
  local names=() pids=() start index status
  start=$(date +%s)
  while [ $# -ge 2 ]; do
    echo "=== $1: $2"
    "$2" > "$logs/$1.log" 2>&1 &
    pids+=($!)
    names+=("$1")
    shift 2
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status=$?
    count "${names[$index]}" "$status" "$start"
  done
}

# a sign-off run passes only with one of the verdicts that the caller accepts
signoff_step() {
  local out="$1"
  shift
  signoff run "$@" -j "$jobs" --out "build/signoff/$out" | tee "$logs/$out.verdict"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE "^SIGNOFF ($verdicts)" "$logs/$out.verdict"
}

# summary and exit status
finish() {
  echo
  printf '%s\n' "${summary[@]}"
  echo "listed misses: $listed"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
