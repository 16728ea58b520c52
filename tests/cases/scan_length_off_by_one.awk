# chain 2 listed one flop longer than it is
$1 == "chain" && $2 == 2 { $6 = $6 + 1 }
{ print }
