# ECO EDITS
