# Supply straps by grid: {width spacing pitch offset} in um, VDD and VSS side
# by side, offset from the core origin. Signal pins keep off them.
set straps(partition) {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
}
set straps(top) {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.544 10.8 2.0}
  M8 {1.6 1.6 21.6 4.0}
  M9 {1.6 1.6 21.6 4.0}
}
set grid_kind [expr {$level eq "top" ? "top" : "partition"}]
