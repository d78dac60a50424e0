# Revision B's pin file with a dispatch pin on M7 in place of its own layer
$1 == "disp_valid" && $4 != "M7" { $4 = "M7" }
{ print }
