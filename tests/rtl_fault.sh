# copy_with_fault OUT NAME: a copy of rtl/ in OUT/rtl with tests/faults/NAME.patch applied
copy_with_fault() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$root/rtl" "$1/rtl"
  if ! patch -s -d "$1" -p1 < "$root/tests/faults/$2.patch"; then
    echo "FAIL: $2.patch does not apply"
    exit 1
  fi
}
