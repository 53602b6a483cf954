# Reading a DEF file as text, section by section, for the GDS merge and the supply feed points

SECTIONS = {"BLOCKAGES", "COMPONENTS", "FILLS", "GROUPS", "NETS", "NONDEFAULTRULES", "PINPROPERTIES", "PINS",
            "PROPERTYDEFINITIONS", "REGIONS", "SCANCHAINS", "SPECIALNETS", "STYLES", "VIAS"}


def def_lines(path):
    """Yield (section, words, line) for each line of a DEF file that has words. The section is the name of the
    section that the line stands in, or None outside every section; the lines that open and close a section are
    left out."""
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                    continue
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            yield section, words, line
