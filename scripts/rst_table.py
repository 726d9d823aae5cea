"""reStructuredText simple tables for the project's report scripts"""


def simple_table(header, rows):
    """lines of a simple table; a row whose first cell is empty continues the row above"""
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]
