import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
for name in names:
    header = re.sub(r",\s*\\?%s\b" % re.escape(name), "", header)
    header = re.sub(r"\(\s*\\?%s\s*,\s*" % re.escape(name), "(", header)
body = text[header_end:]
for name in names:
    body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]+\]\s+)?\\?%s\s*;)" % re.escape(name), r"\1wire\2", body, count=1, flags=re.M)
sys.stdout.write(header + body)
