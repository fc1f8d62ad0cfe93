#!/bin/bash
# bash tests/flow/route_retry_test.sh
#
# flow/route_retry.sh on a stand-in for a routing stage, which stops with
# DRT-1231 once (on one pin or on two), always, or with another error. Prints
# PASS or FAIL for each case and exits 1 on any failure.
here=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/stage.sh" <<'STAGE'
#!/bin/bash
echo "STA-1212 a line that the wrapper drops"
echo "listed: [$NO_ACCESS_PINS]"
case "$MODE" in
  once) [ -n "$NO_ACCESS_PINS" ] && { echo "routed"; exit 0; } ;;
  other) echo "[ERROR FLW-0143] 3 router violations after the slew buffers"; exit 1 ;;
  two)
    # the second try must list both pins that the first one named
    if [ -n "$NO_ACCESS_PINS" ]; then
      [ "$NO_ACCESS_PINS" = 'u_b.q\[2\]$_DFF_P_/D
u_a.q\[13\]$_DFF_P_/SE' ] && { echo "routed"; exit 0; }
      echo "[ERROR FLW-0143] second try without both pins"; exit 1
    fi
    echo '[ERROR DRT-1231] Pin u_b.q\[2\]$_DFF_P_/D does not have access point' ;;
esac
echo '[ERROR DRT-1231] Pin u_a.q\[13\]$_DFF_P_/SE does not have access point'
exit 1
STAGE
chmod +x "$work/stage.sh"
failures=0
check() {
  local name=$1 mode=$2 want_rc=$3 want_line=$4
  MODE=$mode "$here/flow/route_retry.sh" "$work/log" 4 "$work/stage.sh" > "$work/out" 2>&1
  local rc=$?
  if [ "$rc" = "$want_rc" ] && grep -qF -- "$want_line" "$work/log" && ! grep -q STA-1212 "$work/log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: exit $rc"; cat "$work/out" "$work/log"
    failures=$((failures + 1))
  fi
}
check "DRT-1231 once, then routed" once 0 'listed: [u_a.q\[13\]$_DFF_P_/SE]'
check "DRT-1231 on two pins, both listed in the next try" two 0 'routed'
check "DRT-1231 again on the listed pin" always 1 'does not have access point'
check "another error" other 1 'FLW-0143'
exit $((failures > 0))
