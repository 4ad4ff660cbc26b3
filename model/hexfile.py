"""Test vector files as the benches read them with $readmemh."""


def write_hex(path, width, entries, comment):
    lines = ["// " + comment, format(len(entries), "0%dx" % width)]
    lines += [format(entry, "0%dx" % width) for entry in entries]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_hex(path, width):
    values = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if len(line) != width:
                raise ValueError("%s: entry %r is not %d digits" % (path, line, width))
            values.append(int(line, 16))
    if not values or values[0] != len(values) - 1:
        raise ValueError("%s: count does not match the entries" % path)
    return values[1:]
