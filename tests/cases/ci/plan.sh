# Each step records when it holds its cores, so that the case can add them up.
hold() {
  local count=$1 seconds=$2
  echo "$(date +%s%N) $count $STEP" >> "$log_dir/holds.txt"
  sleep "$seconds"
  echo "$(date +%s%N) -$count $STEP" >> "$log_dir/holds.txt"
}

plan first 2 - hold 2 1
plan wide 4 first hold 4 1
plan narrow 1 - hold 1 2
plan broken 2 - false
plan crashed 1 - sh -c 'kill -SEGV $$'
plan killed 1 - eval 'kill -KILL $BASHPID'
plan after_broken 1 broken hold 1 1
plan after_after 1 after_broken true
plan last 3 wide,narrow hold 3 1
plan stretch 1-4 last hold %cores% 1
