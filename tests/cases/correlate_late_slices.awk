BEGIN { OFS = "\t" }
$1 == "slack" && $6 ~ /\/rotate_[xy]\[/ { $5 = sprintf("%.6f", $5 + 0.05) }
{ print }
