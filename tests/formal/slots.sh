# SOLVER SLOTS
# Every proof script of make formal takes its solver runs through one of
# FORMAL_JOBS lock files in build/formal_slots, so the four scripts together
# never run more than FORMAL_JOBS solvers. A run's time-out starts only when
# it has a slot.
command -v flock > /dev/null || fail "flock not found on PATH"

with_slot() {
  local jobs=${FORMAL_JOBS:-4} slot status
  [[ $jobs =~ ^[1-9][0-9]*$ ]] || { echo "FORMAL_JOBS must be a positive count, not '$jobs'" >&2; return 1; }
  mkdir -p build/formal_slots
  while true; do
    for ((slot = 0; slot < jobs; slot++)); do
      status=0
      flock -n -o -E 200 "build/formal_slots/$slot" "$@" || status=$?
      [ "$status" -eq 200 ] || return "$status"
    done
    sleep 1
  done
}

# A run in the background is a subshell with flock, timeout and sby below it.
kill_tree() {
  local child
  for child in $(pgrep -P "$1"); do
    kill_tree "$child"
  done
  kill "$1" 2> /dev/null || true
}
