#!/bin/bash
# ----------------------------------------------------------------------------
# release_machinery.sh
# Lock, commit record and verdicts of sign-off runs
# ----------------------------------------------------------------------------

# The real Makefile runs in a scratch clone of this checkout, with a build
# folder of its own, stub sign-offs and stub own checks. The build stages
# are taken as done (make -o), and the tools are stubs that fail, so no
# layout or sign-off runs.

set -uo pipefail

# A make that starts this test passes on its flags, which the makes below
# must not inherit
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES RELEASE_RUN

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/release_machinery.XXXXXX") || exit 1
clone=$scratch/clone
second=$scratch/second
control=$scratch/control
failures=0
background=()

cleanup() {
  rm -f "$control"/hold_*
  for pid in "${background[@]}"; do
    kill "$pid" 2>/dev/null
  done
  wait 2>/dev/null
}
trap cleanup EXIT

ok() {
  echo "ok      $*"
}

failed() {
  echo "FAILED  $*"
  failures=$((failures + 1))
}

check() {
  local text=$1
  shift
  if "$@"; then ok "$text"; else failed "$text"; fi
}

# ----------------------------------------------------------------------------
# Scratch clone
# ----------------------------------------------------------------------------

# The clone takes the working tree as it stands, uncommitted files included,
# and commits it there. Its build/ and the second clone's point into the
# scratch folder.
git clone -q "$root" "$clone" || exit 1
find "$clone" -mindepth 1 -maxdepth 1 ! -name .git -exec rm -rf {} +
(
  cd "$root" &&
  git ls-files -z -c -o --exclude-standard |
  while IFS= read -r -d '' file; do
    { [ -e "$file" ] || [ -L "$file" ]; } && printf '%s\0' "$file"
  done |
  tar --null -T - -cf -
) | tar -xf - -C "$clone" || exit 1
mkdir -p "$scratch/build"
ln -s "$scratch/build" "$clone/build"

git_test() {
  git -C "$clone" -c user.name=release-test -c user.email=release-test@localhost "$@"
}

git_test add -A
git_test commit -q -m "Working tree under test"
branch=$(git -C "$clone" symbolic-ref --short HEAD)
git_test branch later
git_test checkout -q later
echo "A later change." >> "$clone/README.md"
git_test commit -q -a -m "Later commit"
git_test checkout -q "$branch"
git clone -q "$clone" "$second"
ln -s "$scratch/build" "$second/build"

# Tools that a stage would call
mkdir -p "$scratch/bin" "$control"
for tool in gatesyn laypnr eqcheck poppy openroad klayout sby yosys signoff; do
  printf '#!/bin/sh\necho "%s reached" >> "%s/real_tools"\nexit 97\n' "$tool" "$control" > "$scratch/bin/$tool"
  chmod +x "$scratch/bin/$tool"
done
export PATH=$scratch/bin:$PATH
export RELEASE_TEST_CONTROL=$control

# ----------------------------------------------------------------------------
# Make with stubs
# ----------------------------------------------------------------------------

# Every prerequisite of a sign-off target, and the base's extra checks, are
# taken as done
done_targets=$(
  cd "$clone" && make -pq release_machinery_no_goal 2>/dev/null |
  awk '/^signoff_(base|1125|1_3|1_4|1_5|1_6):/ { for (i = 2; i <= NF; i++) print $i }' | sort -u
)
old_files=""
for target in $done_targets worst_paths congestion_image; do
  old_files+=" -o $target"
done
[ -n "$done_targets" ] || { failed "the sign-off targets' prerequisites can't be read"; exit 1; }

# stub_make DIR ARGS...
stub_make() {
  local dir=$1
  shift
  # shellcheck disable=SC2086
  make -C "$dir" --no-print-directory $old_files \
    MAKE="make$old_files" \
    SIGNOFF="$dir/tests/release/stub_signoff.sh" \
    OWN_CHECKS=stub_own_yushan_est G_OWN_CHECKS=stub_own_yushan_est_1125 \
    R13_OWN_CHECKS=stub_own_yushan_est_1_3 R14_OWN_CHECKS=stub_own_yushan_est_1_4 \
    R15_OWN_CHECKS=stub_own_yushan_est_1_5 R16_OWN_CHECKS=stub_own_yushan_est_1_6 \
    --eval 'stub_own_%: ; @tests/release/stub_own.sh $*' \
    "$@"
}

# stub_make_background LOG ARGS... starts a make and sets $pid
stub_make_background() {
  local log=$1
  shift
  stub_make "$clone" "$@" > "$log" 2>&1 &
  pid=$!
  background+=("$pid")
}

wait_for() {
  local file=$1 count=0
  while [ ! -e "$file" ]; do
    sleep 0.2
    count=$((count + 1))
    [ $count -le 300 ] || return 1
  done
}

last_run() {
  readlink "$scratch/build/release/last"
}

show_status() {
  sed 's/^/        /' "$scratch/build/release/$(last_run)/status"
}

run_failed_on() {
  grep -q "^RUN FAIL .*$1" "$scratch/build/release/$(last_run)/status"
}

reset_control() {
  rm -f "$control"/hold_* "$control"/fail_* "$control"/own_fail_* "$control"/started_* "$control"/own_started_*
}

export -f stub_make
export old_files

# ----------------------------------------------------------------------------
# 1 Dry run and a passing release
# ----------------------------------------------------------------------------

echo "== 1 make -n release in the fresh clone, then make release with every stub passing"

make -C "$clone" --no-print-directory -n release > "$scratch/dry.log" 2>&1
status=$?
check "make -n release exits 0 (exit $status)" test $status = 0
grep -m 3 '\*\*\*' "$scratch/dry.log" | sed 's/^/        /'
check "make -n release shows each sign-off's verdict step" \
  test "$(grep -c 'release_guard.sh verdict signoff_' "$scratch/dry.log")" = 6
check "make -n release opens no run" test ! -e "$scratch/build/release/last"

stub_make "$clone" release > "$scratch/pass.log" 2>&1
status=$?
show_status
check "make release exits 0 (exit $status)" test $status = 0
check "six verdicts of this run pass" \
  test "$(grep -l '^verdict *PASS' "$scratch/build/release/$(last_run)"/*.verdict | wc -l)" = 6
check "at most two sign-offs ran side by side (most: $(sort -n "$control/side_by_side" | tail -1))" \
  test "$(sort -n "$control/side_by_side" | tail -1)" -le 2
passing_run=$(last_run)

# ----------------------------------------------------------------------------
# 2 Moved checkout
# ----------------------------------------------------------------------------

echo "== 2 the checkout moves while a release runs"

moved_checkout() {
  local description=$1 move=$2 expected=$3
  reset_control
  touch "$control/hold_yushan_est_1_4"
  stub_make_background "$scratch/moved.log" release_1_4
  wait_for "$control/started_yushan_est_1_4" || { failed "$description: the sign-off never started"; return; }
  eval "$move"
  rm -f "$control/hold_yushan_est_1_4"
  wait "$pid"
  status=$?
  show_status
  check "$description fails the release (exit $status)" test $status != 0
  check "$description is named in the status" grep -q "$expected" "$scratch/build/release/$(last_run)/status"
  git_test checkout -q -f "$branch"
}

moved_checkout "a later commit checked out" "git_test checkout -q later" "HEAD moved from"
moved_checkout "a checkout moved and moved back" "git_test checkout -q later; git_test checkout -q $branch" \
  "HEAD was moved and returned"
moved_checkout "a tracked file edited" "echo '# edited' >> '$clone/Makefile'" "tracked files changed: Makefile"

# The guard runs the move itself before the sign-off target starts
reset_control
(
  cd "$clone" &&
  tools/release_guard.sh run --release --targets signoff_1_4 -- \
    bash -c 'git checkout -q later && "$@"' move stub_make "$clone" signoff_1_4
) > "$scratch/early.log" 2>&1
status=$?
show_status
check "a checkout moved before the sign-off fails the release (exit $status)" test $status != 0
check "the sign-off of that configuration never started" test ! -e "$control/started_yushan_est_1_4"
git_test checkout -q -f "$branch"

# ----------------------------------------------------------------------------
# 3 Second make while a release runs
# ----------------------------------------------------------------------------

echo "== 3 a second make while a release holds the build folder"

reset_control
touch "$control/hold_yushan_est_1_3"
stub_make_background "$scratch/held.log" release_1_3
holder_pid=$pid
wait_for "$control/started_yushan_est_1_3" || failed "the held sign-off never started"

refused() {
  local description=$1 dir=$2 start end
  shift 2
  start=$(date +%s)
  stub_make "$dir" "$@" > "$scratch/refused.log" 2>&1
  status=$?
  end=$(date +%s)
  sed -n 's/^/        /; 1p' "$scratch/refused.log"
  if [ $status != 0 ] && grep -q "is held by sign-off run" "$scratch/refused.log" && [ $((end - start)) -le 10 ]; then
    ok "$description is refused at once (exit $status, $((end - start)) s)"
  else
    failed "$description is refused at once (exit $status, $((end - start)) s)"
  fi
}

refused "make release" "$clone" release
refused "make signoff" "$clone" signoff
refused "make release_1_3" "$clone" release_1_3
refused "make signoff_1_3" "$clone" signoff_1_3
refused "make place, a stage target" "$clone" place
refused "make r13_final, a stage target" "$clone" r13_final
refused "make release in a second clone on the same build folder" "$second" release

rm -f "$control/hold_yushan_est_1_3"
wait "$holder_pid"
status=$?
show_status
check "the held release still passes (exit $status)" test $status = 0
check "the lock is free after the run" test -z "$(cd "$clone" && tools/release_guard.sh holder)"

# ----------------------------------------------------------------------------
# 4 Failed sign-off
# ----------------------------------------------------------------------------

echo "== 4 a failed sign-off, with a passing verdict of an earlier run and marks removed"

check "an earlier run ($passing_run) holds a passing verdict of signoff_1_3" \
  grep -q '^verdict *PASS' "$scratch/build/release/$passing_run/signoff_1_3.verdict"

reset_control
touch "$control/fail_yushan_est_1_3"
stub_make "$clone" release > "$scratch/failed.log" 2>&1
status=$?
show_status
check "make release fails on the failed sign-off (exit $status)" test $status != 0
check "the status names signoff_1_3" run_failed_on signoff_1_3

# The own checks are held while another process removes every mark and
# results file of signoff_1_3 and plants the earlier run's passing verdict
reset_control
touch "$control/fail_yushan_est_1_3" "$control/hold_own_yushan_est_1_3"
stub_make_background "$scratch/removed.log" release_1_3
wait_for "$control/own_started_yushan_est_1_3" || failed "the held own checks never started"
current=$(last_run)
rm -f "$scratch"/build/*/signoff.failed "$scratch/build/release/$current"/signoff_1_3.*
cp "$scratch/build/release/$passing_run/signoff_1_3.verdict" "$scratch/build/release/$current/"
rm -f "$control/hold_own_yushan_est_1_3"
wait "$pid"
status=$?
show_status
check "the release fails with its marks removed and a stale verdict planted (exit $status)" test $status != 0
check "the status names signoff_1_3" run_failed_on signoff_1_3

reset_control
touch "$control/own_fail_yushan_est_1_4"
stub_make "$clone" release_1_4 > "$scratch/own.log" 2>&1
status=$?
show_status
check "a failed own check fails the release (exit $status)" test $status != 0

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

check "no real tool was reached" test ! -e "$control/real_tools"

if [ $failures = 0 ]; then
  echo "release machinery test: PASS"
  rm -rf "$scratch"
  exit 0
fi
echo "release machinery test: FAIL ($failures), logs in $scratch"
exit 1
