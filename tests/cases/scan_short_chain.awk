# chain 7 is listed one flop short, with its first flop left out
$1 == "chain" && $2 == 7 { $6 = $6 - 1; print; drop = 1; next }
drop { drop = 0; next }
{ print }
