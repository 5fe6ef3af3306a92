# Runs a check that must exit with the given status and print the given line. The caller sets OUT
# and counts the misses in missed.
expect() {
  local name=$1 status=$2 line=$3
  shift 3
  "$@" > "$OUT/$name.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -qF -- "$line" "$OUT/$name.log"; then
    echo "as expected  $name: $line"
  else
    echo "NOT AS EXPECTED  $name: exit $actual, wanted $status and '$line' ($OUT/$name.log)"
    missed=$((missed + 1))
  fi
}
