import sys


def slacks(path):
    values = {}
    for line in open(path):
        if line.startswith("slack "):
            _, pin, value = line.split()
            values[pin] = value
    return values


base = slacks(sys.argv[1])
eco = slacks(sys.argv[2])
if not eco:
    sys.exit(f"no slack lines in {sys.argv[2]}")
print("pin\tbase_ps\teco_ps")
for pin, value in eco.items():
    print(f"{pin}\t{base.get(pin, '-')}\t{value}")
