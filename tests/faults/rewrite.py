import os


def replace_file(path, text):
    # replaced, never written in place, so that a link keeps its target
    temporary = path + ".new"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)
