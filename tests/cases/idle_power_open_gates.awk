# Every clock pin of a register and every gate output takes the ungated
# core_clk, as if each clock gate stood open for the whole window.
$1 == "$var" && $5 == "core_clk" && clock == "" {
  clock = $4
}
$1 == "$var" && ($5 == "CLK" || $5 == "GCLK") && $3 == 1 && clock != "" {
  $4 = clock
  opened++
}
{
  print
}
END {
  if (clock == "" || opened == 0) {
    print "no core_clk or no clock pin in the header" > "/dev/stderr"
    exit 1
  }
  print opened " clock pins opened" > "/dev/stderr"
}
