"""A reader for the value changes of a VCD file's top scope."""


class VcdError(Exception):
    pass


def read_vcd(path, names):
    """Return (timescale, {name: [(time, value)]}) for the named variables of the top scope.

    Vectors come as strings of 0, 1, x and z, most significant bit first. Every line
    must be one that the format allows, and every name must be present.
    """
    try:
        handle = open(path)
    except OSError as error:
        raise VcdError(f"{path}: {error}") from error
    with handle:
        words = iter(handle.read().split())

    timescale = None
    depth = 0
    top = None
    codes = {}
    widths = {}
    for word in words:
        if word == "$enddefinitions":
            _skip_to_end(words)
            break
        if word in ("$date", "$version", "$comment"):
            _skip_to_end(words)
        elif word == "$timescale":
            timescale = " ".join(_skip_to_end(words))
        elif word == "$scope":
            kind, name, end = next(words), next(words), next(words)
            if end != "$end":
                raise VcdError(f"{path}: malformed scope {kind} {name}")
            depth += 1
            if depth == 1:
                top = name
        elif word == "$upscope":
            _skip_to_end(words)
            depth -= 1
        elif word == "$var":
            fields = _skip_to_end(words)
            if len(fields) < 4:
                raise VcdError(f"{path}: malformed variable {' '.join(fields)}")
            width, code, name = int(fields[1]), fields[2], fields[3]
            if depth == 1 and name in names:
                codes.setdefault(code, []).append(name)
                widths[name] = width
        else:
            raise VcdError(f"{path}: unexpected '{word}' in the header")
    else:
        raise VcdError(f"{path}: no $enddefinitions")

    missing = [name for name in names if name not in widths]
    if missing:
        raise VcdError(f"{path}: scope {top} has no {', '.join(missing)}")

    changes = {name: [] for name in names}
    time = 0
    for word in words:
        head = word[0]
        if head == "#":
            try:
                time = int(word[1:])
            except ValueError as error:
                raise VcdError(f"{path}: bad time {word}") from error
        elif head in "01xXzZ":
            _record(changes, codes, widths, word[1:], word[0].lower(), time)
        elif head in "bB":
            _record(changes, codes, widths, next(words), word[1:].lower(), time)
        elif head in "rR":
            next(words)
        elif word in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
            continue
        elif word == "$comment":
            _skip_to_end(words)
        else:
            raise VcdError(f"{path}: unexpected '{word}' at time {time}")
    return timescale, changes


def _skip_to_end(words):
    fields = []
    for word in words:
        if word == "$end":
            return fields
        fields.append(word)
    raise VcdError("a section has no $end")


def _record(changes, codes, widths, code, value, time):
    for name in codes.get(code, ()):
        if any(bit not in "01xz" for bit in value):
            raise VcdError(f"bad value {value} of {name} at time {time}")
        # a vector's leading bits are left out when they would repeat 0, x or z
        width = widths[name]
        if len(value) < width:
            pad = value[0] if value[0] in "xz" else "0"
            value = pad * (width - len(value)) + value
        changes[name].append((time, value))


def value_at(changes, time):
    """The value in force at a time, after the changes made at that time."""
    value = None
    for change_time, change_value in changes:
        if change_time > time:
            break
        value = change_value
    return value
