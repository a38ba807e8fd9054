# bench runs of revision 1.1, added to those of the release
