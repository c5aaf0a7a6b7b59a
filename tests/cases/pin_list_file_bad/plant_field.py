import sys

good, bad, expected = sys.argv[1:4]
instance, column, value = sys.argv[4:7]

with open(good) as handle:
    lines = handle.read().splitlines()
columns = next(line for line in lines if not line.startswith("#")).split("\t")
found = [index for index, line in enumerate(lines)
         if len(line.split("\t")) == len(columns) and dict(zip(columns, line.split("\t")))["instance"] == instance]
if len(found) != 1 or column not in columns:
    sys.exit(f"no single row of {instance} with a column {column}")
fields = lines[found[0]].split("\t")
before = fields[columns.index(column)]
if before == value:
    sys.exit(f"{instance} already has {column} {value}")
fields[columns.index(column)] = value
lines[found[0]] = "\t".join(fields)
with open(bad, "w") as handle:
    handle.write("\n".join(lines) + "\n")

with open(expected, "w") as handle:
    handle.write(f"FAIL pin list {instance}: {column} {value} in the list, {before} in the database\n")
print(f"planted {column} {value} on {instance}, the database has {before}")
