($copied | split(" ")) as $patched
| def moved: if (. as $file | $patched | index($file)) then $source + "/" + . else . end;
.files |= map(moved)
| .bench.files |= map(moved)
| .model |= moved
