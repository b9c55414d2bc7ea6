# A layout whose clock nets gave up their rules: every wire of the first net on CTS_NDR_0 written
# as taper, and the first trunk net's first vertical wire moved to the die's edge. The spacing
# check must fail both.
/^    - / {
  ruled = !ruled_done && /NONDEFAULTRULE CTS_NDR_0/
  if (ruled) ruled_done = 1
  trunk = !trunk_done && /NONDEFAULTRULE clk_trunk/
  if (trunk) trunk_done = 1
  moved = 0
}
ruled && /(ROUTED|NEW) M[2-7] \(/ && !/TAPER|RECT/ {
  sub(/ M[2-7] \(/, "& ")
  sub(/ \( $/, "")
  match($0, / M[2-7] /)
  $0 = substr($0, 1, RSTART + RLENGTH - 1) "TAPER " substr($0, RSTART + RLENGTH)
}
trunk && !moved && /\( \* / {
  sub(/\( \* /, "( 0 ")
  moved = 1
}
{ print }
