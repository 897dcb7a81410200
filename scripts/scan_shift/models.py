#!/usr/bin/env python3
"""usage: models.py cells STDCELL.v | models.py stubs MACRO.v [MACRO.v ...]"""

import re
import sys

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


# Verilator drops specify blocks, and with them the delayed copies of the inputs
# that $setuphold would drive, so each delayed net is assigned from its pin here.
def cells(path):
    def rewrite(module):
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", module.group(0), flags=re.S)
        names = []
        for declaration in re.findall(r"^\s*wire\s+([^;]*\bdelayed_[^;]*);", body, re.M):
            names += [name.strip() for name in declaration.split(",") if name.strip().startswith("delayed_")]
        assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
        return body[: -len("endmodule")] + assigns + "endmodule"

    text = COMMENT.sub("", open(path).read())
    return re.sub(r"\bmodule\b.*?\bendmodule\b", rewrite, text, flags=re.S)


# macros keep their ports and drive their outputs low, since no chain passes through them
def stubs(paths):
    lines = []
    for path in paths:
        text = COMMENT.sub("", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            lines.append(f"module {module.group(1)} ({module.group(2).strip()});")
            for declaration in re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", module.group(3), re.M):
                lines.append(f"    {declaration.strip()}")
                if declaration.startswith("output"):
                    for name in re.sub(r"^output\s*(reg|wire)?\s*(\[[^\]]*\])?", "", declaration[:-1]).split(","):
                        lines.append(f"    assign {name.strip()} = '0;")
            lines.append("endmodule")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in ("cells", "stubs"):
        raise SystemExit(__doc__)
    if sys.argv[1] == "cells":
        sys.stdout.write(cells(sys.argv[2]))
    else:
        sys.stdout.write(stubs(sys.argv[2:]))
