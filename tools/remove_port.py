# Remove an output port from a gate netlist
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# Drop the port from the module header and declare it as a wire
header_end = text.index(");")
header = re.sub(r",\s*\\?%s\b(?!\[)" % re.escape(port), "", text[:header_end], count=1)
header = re.sub(r"\(\s*\\?%s\b\s*,\s*" % re.escape(port), "(", header, count=1)
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                      r"\1wire\2%s;" % port, body, count=1, flags=re.M)
if count != 1:
    sys.exit("remove_port: no output %s in %s" % (port, source))
open(target, "w").write(header + body)
print("remove_port: %s removed from %s" % (port, source))
