# rows: gap kind, offset of the first write after the gap in core cycles from the bench's anchor, edge of sample 0
# (none without a restart). The 512th empty slot spans offsets 1,023 to 1,025, and a stop ends at its first
# resumed rising edge. An ADC reset release lies 8.2 to 9.9 cycles before its offset in these sweeps, so
# offsets up to 1,019 and from 1,047 on release it more than six slots from the 512th.

# the interface's edge counts
function allowed(kind, offset, edge) {
  if (kind == "stop") {
    if (offset < 1019)
      return edge == "none"
    if (offset <= 1029)
      return edge == "none" || (edge >= 6 && edge <= 9)
    return edge != "none" && edge >= 3 && edge <= 9
  }
  if (kind == "adc reset") {
    if (edge == "none")
      return 0
    if (offset <= 1019 || offset >= 1047)
      return edge == 3 || edge == 4
    return edge >= 3 && edge <= 13
  }
  return 0
}

{
  ok = allowed($1, $2 + 0, ($3 == "none") ? "none" : $3 + 0)
  if (!ok)
    missed++
  printf "  %-9s %8s  %-20s %s\n", $1, $2, ($3 == "none") ? "no restart" : "sample 0 at edge " $3, ok ? "" : "MISS"
}

END {
  exit (NR == 0 || missed > 0) ? 1 : 0
}
