"""Shapes of a routed net's wire, for the ECO's route and picture."""
import odb


def wire_shapes(wire):
    """Each segment, via and patch of the wire as a dbShape.

    The same dbShape is filled in for every item, so read it before the next.
    """
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape
