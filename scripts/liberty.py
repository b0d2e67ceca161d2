"""Liberty files read as nested groups."""
import re


def liberty_groups(path):
    """The Liberty file as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\})', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1][2][token.group(5)] = token.group(6)
        elif token.group(7):
            stack.pop()
    return root


def liberty_pins(cell):
    for child in cell[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            for pin in child[3]:
                if pin[0] == "pin":
                    yield pin
