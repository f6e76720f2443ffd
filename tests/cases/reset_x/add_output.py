"""Writes a copy of a module with one more 1-bit output, tied low."""

import re
import sys
from pathlib import Path

source, after, name, target = Path(sys.argv[1]), sys.argv[2], sys.argv[3], Path(sys.argv[4])
text = source.read_text()
port = re.search(r"(output\s+logic\s+" + re.escape(after) + r")(\s*\n)", text)
if not port:
    sys.exit(f"no output {after} in {source}")
text = text[:port.end(1)] + f",\n  output logic        {name}" + text[port.end(1):]
text = text.replace("endmodule", f"  assign {name} = 1'b0;\n\nendmodule", 1)
target.write_text(text)
