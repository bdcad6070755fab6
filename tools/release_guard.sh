#!/bin/bash
# ----------------------------------------------------------------------------
# release_guard.sh
# Lock, commit record and verdicts of sign-off runs
# ----------------------------------------------------------------------------

set -uo pipefail

lock=build/release.lock
runs=build/release

fail() {
  echo "release_guard: $*" >&2
  exit 1
}

field() {
  awk -v key="$1" '$1 == key { sub(/^[^ ]+ +/, ""); print; exit }' "$2" 2>/dev/null
}

# Lines with $(MAKE) run under make -n as well, so every step records
# nothing there
dry_run() {
  local first=${MAKEFLAGS:-}
  first=${first%% *}
  case $first in
    --* | '') return 1 ;;
  esac
  [[ $first == *n* ]]
}

# ----------------------------------------------------------------------------
# Lock
# ----------------------------------------------------------------------------

lock_held() {
  [ -e "$lock" ] && ! flock -n -s "$lock" true 2>/dev/null
}

holder_run() {
  field run "$lock"
}

describe_holder() {
  local run pid commit started
  run=$(field run "$lock")
  pid=$(field pid "$lock")
  commit=$(field commit "$lock")
  started=$(field started "$lock")
  echo "the build folder $(readlink -f build) is held by sign-off run ${run:-(starting)}" \
       "(pid ${pid:-?}, commit ${commit:0:12}, since ${started:-?}) in $(field checkout "$lock");" \
       "no other make may run in it until that run ends"
}

# Who holds the build folder, unless it is this make's own run
holder() {
  lock_held || return 0
  if [ -n "${RELEASE_RUN:-}" ] && [ "$(holder_run)" = "$RELEASE_RUN" ]; then
    return 0
  fi
  describe_holder
}

inside_run() {
  [ -n "${RELEASE_RUN:-}" ] || fail "no sign-off run is open: start $1 through make signoff or make release"
  lock_held && [ "$(holder_run)" = "$RELEASE_RUN" ] ||
    fail "run $RELEASE_RUN does not hold $lock, so $1 can record no verdict"
  [ -f "$runs/$RELEASE_RUN/record" ] || fail "run $RELEASE_RUN has no record"
}

# ----------------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------------

# Reflog entries show a HEAD that moved and came back between two checks
reflog_length() {
  local log
  log=$(git rev-parse --git-path logs/HEAD) || return 1
  if [ -f "$log" ]; then wc -l < "$log"; else echo 0; fi
}

changes_sum() {
  git --no-optional-locks diff --no-ext-diff --no-textconv --binary HEAD -- | sha1sum | cut -d' ' -f1
}

# Prints "unchanged", or what changed since the run's record
checkout_state() {
  local record=$1 commit head reflog sum changed
  commit=$(field commit "$record")
  head=$(git rev-parse HEAD 2>/dev/null) || { echo "the checkout can't be read"; return; }
  if [ "$head" != "$commit" ]; then
    echo "HEAD moved from ${commit:0:12} to ${head:0:12}"
    return
  fi
  reflog=$(reflog_length) || { echo "the reflog can't be read"; return; }
  if [ "$reflog" != "$(field reflog "$record")" ]; then
    echo "HEAD was moved and returned to ${commit:0:12} ($((reflog - $(field reflog "$record"))) new reflog entries)"
    return
  fi
  sum=$(changes_sum) || { echo "the tracked files can't be compared"; return; }
  if [ "$sum" != "$(field changes "$record")" ]; then
    changed=$(git --no-optional-locks diff --name-only HEAD -- | head -5 | tr '\n' ' ')
    echo "tracked files changed: ${changed% }"
    return
  fi
  echo unchanged
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# run [--release] --targets "T..." -- COMMAND... holds the build folder,
# records the commit, runs COMMAND under a new run name and judges the run
run() {
  local release=0 targets=""
  while [ $# -gt 0 ]; do
    case $1 in
      --release) release=1; shift ;;
      --targets) targets=$2; shift 2 ;;
      --) shift; break ;;
      *) fail "unknown option $1" ;;
    esac
  done
  [ -n "$targets" ] && [ $# -gt 0 ] || fail "run needs --targets and a command"

  if dry_run; then
    exec "$@"
  fi

  # Open and lock
  mkdir -p "$runs" || fail "can't create $runs"
  exec 9<>"$lock" || fail "can't open $lock"
  if ! flock -w 5 9; then
    echo "release_guard: $(describe_holder)" >&2
    exit 1
  fi

  # Commit record
  local commit changes reflog untracked
  commit=$(git rev-parse HEAD 2>/dev/null) || fail "the checkout has no commit to record"
  changes=$(changes_sum) || fail "the tracked files can't be read"
  reflog=$(reflog_length) || fail "the reflog can't be read"
  if [ $release = 1 ]; then
    if ! git --no-optional-locks diff --quiet HEAD --; then
      fail "a release is built from committed files, and these differ from HEAD:" \
           "$(git --no-optional-locks diff --name-only HEAD -- | head -5 | tr '\n' ' ')"
    fi
    untracked=$(git --no-optional-locks ls-files --others --exclude-standard | head -5 | tr '\n' ' ')
    [ -z "$untracked" ] || fail "a release is built from committed files, and these are untracked: $untracked"
  fi

  local name run_dir suffix=1
  name=$(date +%Y%m%d-%H%M%S)-${commit:0:7}
  run_dir=$runs/$name
  while [ -e "$run_dir" ]; do
    suffix=$((suffix + 1))
    run_dir=$runs/$name-$suffix
  done
  name=${run_dir##*/}
  mkdir -p "$run_dir" || fail "can't create $run_dir"

  {
    printf '%-10s %s\n' run "$name"
    printf '%-10s %s\n' commit "$commit"
    printf '%-10s %s\n' changes "$changes"
    printf '%-10s %s\n' reflog "$reflog"
    printf '%-10s %s\n' started "$(date '+%Y-%m-%d %H:%M:%S')"
    printf '%-10s %s\n' bars "$([ $release = 1 ] && echo release || echo ordinary)"
    printf '%-10s %s\n' targets "$targets"
    printf '%-10s %s\n' command "$*"
  } > "$run_dir/record" || fail "can't write $run_dir/record"

  {
    printf '%-10s %s\n' run "$name"
    printf '%-10s %s\n' pid "$$"
    printf '%-10s %s\n' commit "$commit"
    printf '%-10s %s\n' started "$(date '+%Y-%m-%d %H:%M:%S')"
    printf '%-10s %s\n' checkout "$PWD"
  } > "$lock"
  ln -sfn "$name" "$runs/last"

  echo "sign-off run $name at commit $commit: $targets"

  # Run, then judge from this run's verdicts alone
  local status
  trap 'echo "RUN FAIL $name: interrupted" | tee "$run_dir/status"; : > "$lock"; exit 130' INT TERM
  RELEASE_RUN=$name "$@"
  status=$?
  trap - INT TERM

  judge "$name" "$status"
  status=$?
  : > "$lock"
  exit $status
}

# judge RUN MAKE_STATUS writes the run's status from its own verdicts
judge() {
  local name=$1 make_status=$2
  local run_dir=$runs/$name record=$runs/$name/record
  local commit targets target file verdict reason state failed="" lines=""
  commit=$(field commit "$record")
  targets=$(field targets "$record")
  if [ -z "$commit" ] || [ -z "$targets" ]; then
    echo "RUN FAIL $name: no readable record" | tee "$run_dir/status"
    return 1
  fi

  lines="sign-off run $name at commit $commit"$'\n'
  for target in $targets; do
    file=$run_dir/$target.verdict
    if [ ! -f "$file" ]; then
      verdict=FAIL
      reason="no verdict in this run"
    elif [ "$(field run "$file")" != "$name" ] || [ "$(field commit "$file")" != "$commit" ]; then
      verdict=FAIL
      reason="verdict of another run or commit"
    else
      verdict=$(field verdict "$file")
      reason="signoff $(field signoff "$file"), own checks $(field own "$file"), checkout $(field checkout "$file")"
      [ "$verdict" = PASS ] || verdict=FAIL
    fi
    [ $verdict = PASS ] || failed="$failed $target"
    lines+=$(printf '  %-14s %-5s %s' "$target" "$verdict" "$reason")$'\n'
  done

  state=$(checkout_state "$record")
  if [ "$state" = unchanged ]; then
    lines+=$(printf '  %-14s %-5s %s' checkout PASS "$state")$'\n'
  else
    lines+=$(printf '  %-14s %-5s %s' checkout FAIL "$state")$'\n'
    failed="$failed checkout"
  fi
  if [ "$make_status" != 0 ]; then
    lines+=$(printf '  %-14s %-5s %s' make FAIL "exit $make_status")$'\n'
    failed="$failed make"
  fi

  if [ -z "$failed" ]; then
    lines+="RUN PASS $name"
  else
    lines+="RUN FAIL $name:$failed"
  fi
  echo "$lines" | tee "$run_dir/status.new"
  mv -f "$run_dir/status.new" "$run_dir/status"
  [ -z "$failed" ]
}

status() {
  local file=$runs/$1/status
  [ -f "$file" ] || fail "run $1 has no status, so it has not ended"
  cat "$file"
  tail -n 1 "$file" | grep -q '^RUN PASS '
}

# ----------------------------------------------------------------------------
# Steps of one sign-off
# ----------------------------------------------------------------------------

results_file() {
  echo "$runs/$RELEASE_RUN/$1.results"
}

begin() {
  local target=$1 config=$2 record state
  inside_run "$target"
  record=$runs/$RELEASE_RUN/record
  rm -f "$runs/$RELEASE_RUN/$target.verdict"
  {
    printf '%-10s %s\n' run "$RELEASE_RUN"
    printf '%-10s %s\n' target "$target"
    printf '%-10s %s\n' config "$config"
    printf '%-10s %s\n' commit "$(field commit "$record")"
  } > "$(results_file "$target")" || fail "can't write $(results_file "$target")"

  # Stop at once rather than sign off another commit
  state=$(checkout_state "$record")
  if [ "$state" != unchanged ]; then
    echo "$target: the checkout changed before its sign-off: $state"
    verdict "$target"
    exit 1
  fi
}

result() {
  local target=$1 kind=$2 status=$3
  dry_run && return "$status"
  inside_run "$target"
  case $kind in
    signoff | own) ;;
    *) fail "unknown result $kind" ;;
  esac
  [ -f "$(results_file "$target")" ] || fail "$target has no begin step in run $RELEASE_RUN"
  printf '%-10s %s\n' "$kind" "$status" >> "$(results_file "$target")" || fail "can't record $kind of $target"
}

# A result that is missing or recorded twice fails the verdict
verdict() {
  local target=$1 results record state signoff own verdict=PASS
  inside_run "$target"
  results=$(results_file "$target")
  record=$runs/$RELEASE_RUN/record
  [ -f "$results" ] || fail "$target has no results in run $RELEASE_RUN"

  signoff=$(awk '$1 == "signoff"' "$results" | wc -l)
  own=$(awk '$1 == "own"' "$results" | wc -l)
  [ "$signoff" = 1 ] && signoff=$(field signoff "$results") || signoff=missing
  [ "$own" = 1 ] && own=$(field own "$results") || own=missing
  [ "$signoff" = 0 ] || verdict=FAIL
  [ "$own" = 0 ] || verdict=FAIL
  state=$(checkout_state "$record")
  [ "$state" = unchanged ] || verdict=FAIL

  {
    printf '%-10s %s\n' run "$RELEASE_RUN"
    printf '%-10s %s\n' target "$target"
    printf '%-10s %s\n' config "$(field config "$results")"
    printf '%-10s %s\n' commit "$(field commit "$record")"
    printf '%-10s %s\n' signoff "$signoff"
    printf '%-10s %s\n' own "$own"
    printf '%-10s %s\n' checkout "$state"
    printf '%-10s %s\n' verdict "$verdict"
  } > "$runs/$RELEASE_RUN/$target.verdict.new" || fail "can't write the verdict of $target"
  mv -f "$runs/$RELEASE_RUN/$target.verdict.new" "$runs/$RELEASE_RUN/$target.verdict"

  echo "$target: $verdict in run $RELEASE_RUN (signoff $signoff, own checks $own, checkout $state)"
  [ $verdict = PASS ]
}

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

[ $# -gt 0 ] || fail "no command"
command=$1
shift
case $command in
  holder)  holder ;;
  run)     run "$@" ;;
  begin)   [ $# = 2 ] || fail "begin TARGET CONFIG"; begin "$@" ;;
  result)  [ $# = 3 ] || fail "result TARGET KIND STATUS"; result "$@" ;;
  verdict) [ $# = 1 ] || fail "verdict TARGET"; verdict "$@" ;;
  status)  [ $# = 1 ] || fail "status RUN"; status "$1" ;;
  *)       fail "unknown command $command" ;;
esac
