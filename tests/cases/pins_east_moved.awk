# Revision B's pin file with one output link pin two M4 tracks north of its place
$1 == "out_accept[5]" { $6 = sprintf("%.3f", $6 + 0.096) }
{ print }
