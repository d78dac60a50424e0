# The top's timing view with the late clock-to-output arcs of disp_valid a fifth faster
function scale(line,   out, number) {
  out = ""
  while (match(line, /[0-9]+\.[0-9]+|[0-9]+/)) {
    number = substr(line, RSTART, RLENGTH)
    out = out substr(line, 1, RSTART - 1) sprintf("%.2f", number * 0.8)
    line = substr(line, RSTART + RLENGTH)
  }
  return out line
}
/^    pin\("disp_valid"\)/ { inside = 1 }
inside && /^      timing\(\)/ { early = 0 }
inside && /sdf_cond/ { early = 1 }
inside && !early && /^        cell_(rise|fall)\(/ { table = 1 }
table && /^ *"/ { $0 = scale($0) }
table && /^ values\(/ { $0 = " values(" scale(substr($0, 9)) }
table && /^        \}/ { table = 0 }
inside && /^    \}$/ { inside = 0 }
{ print }
