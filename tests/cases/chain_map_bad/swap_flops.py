import sys

good, bad, expected = sys.argv[1:4]
chain, first, second = sys.argv[4:7]

with open(good) as handle:
    lines = handle.read().splitlines()
columns = next(line for line in lines if not line.startswith("#")).split("\t")
rows = {}
for index, line in enumerate(lines):
    fields = line.split("\t")
    if len(fields) == len(columns) and fields[:2] in ([chain, first], [chain, second]):
        rows[fields[1]] = (index, dict(zip(columns, fields)))
if len(rows) != 2:
    sys.exit(f"chain {chain} has no rows at positions {first} and {second}")
(index_a, row_a), (index_b, row_b) = rows[first], rows[second]

# Two flops of one clock and edge, so that only the instance column changes
if {row_a["kind"], row_b["kind"]} != {"flop"} or \
        (row_a["domain"], row_a["edge"]) != (row_b["domain"], row_b["edge"]):
    sys.exit(f"chain {chain} positions {first} and {second} are not two flops of one clock and edge")
row_a["instance"], row_b["instance"] = row_b["instance"], row_a["instance"]
lines[index_a] = "\t".join(row_a[column] for column in columns)
lines[index_b] = "\t".join(row_b[column] for column in columns)
with open(bad, "w") as handle:
    handle.write("\n".join(lines) + "\n")

with open(expected, "w") as handle:
    for position, row, other in ((first, row_a, row_b), (second, row_b, row_a)):
        handle.write(f"FAIL chain map: chain {chain} position {position}: instance {row['instance']} "
                     f"in the map, {other['instance']} in the database\n")
print(f"swapped chain {chain} positions {first} and {second}: {row_b['instance']} and {row_a['instance']}")
